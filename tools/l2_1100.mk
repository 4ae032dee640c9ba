# THE 1.1 GHZ GRADE (LEVEL aplite_hse_2l_1100)
# Release 2.0's RTL at two lanes with clk_core at 0.909 ns: its own design
# file (clocks, bench periods), functional SDC and settings file, which reads
# release 2.0's first. The targets run the one-lane rules with the level's
# variables, into folders of their own.
L3_DIR ?= build/2l_1100
L3_CONFIG := signoff/aplite_hse_2l_1100.toml
L3_DESIGN_JSON := design_2l_1100.json
L3_SETTINGS := flow/aplite_hse_2l_1100.tcl
L3_SDC := constraints/aplite_hse_2l_1100_func.sdc
L3_SYNTH_DIR := $(L3_DIR)/synth
L3_LAYOUT_DIR := $(L3_DIR)/layout
L3_VARS = DESIGN_JSON=$(L3_DESIGN_JSON) SYNTH_DIR=$(L3_SYNTH_DIR) LAYOUT_DIR=$(L3_LAYOUT_DIR) \
  LAYOUT_NETLIST=$(L3_SYNTH_DIR)/$(TOP).v LEVEL_SETTINGS=$(L3_SETTINGS) SPARES=1 CONFIG=$(L3_CONFIG) \
  FUNC_SDC=$(L3_SDC) EQ_DIR=$(L3_DIR)/eqcheck FINISH_FROM=9_hold
L3_CHECKS_DIR := $(L3_DIR)/checks
L3_HANDOFF_DIR := $(L3_DIR)/handoff
L3_SIGNOFF_DIR ?= build/signoff/aplite_hse_2l_1100
L3_CHECK_VARS = $(L3_VARS) CHECKS_DIR=$(L3_CHECKS_DIR) CHECK_DEF=$(L3_LAYOUT_DIR)/final.def \
  CHECK_NETLIST_FINAL=$(L3_LAYOUT_DIR)/final.v CHECK_SPEF_SS=$(L3_SIGNOFF_DIR)/parasitics/SS.spef \
  CHECK_SPEF_FF=$(L3_SIGNOFF_DIR)/parasitics/FF.spef SPARES_PLAN=$(L3_LAYOUT_DIR)/reports/spares_planned.tsv \
  CHECK_FUNC_SDC=$(L3_SDC)
# The read-back holds the views to the grade's periods and port budgets in
# ps, those of signoff/aplite_hse_2l_1100.limits.toml.
L3_HANDOFF_VARS = $(L3_VARS) HANDOFF_DIR=$(L3_HANDOFF_DIR) HANDOFF_SPEF_DIR=$(L3_SIGNOFF_DIR)/parasitics \
  SKEW_SCHEDULE=$(L3_CHECKS_DIR)/clocks/skew_schedule.txt READBACK_PERIODS='clk_core 909 hclk 2000 scan_clk 10000' \
  READBACK_BUDGETS='ing clk_core 364 stash clk_core 550 pay clk_core 410 ahb hclk 900'
l3_make = $(MAKE) --no-print-directory

.PHONY: 2l-1100-synth 2l-1100-place 2l-1100-cts 2l-1100-trial 2l-1100-route 2l-1100-trial-pictures check-sdc-1100 \
  check-sdc-1100-case 2l-1100-own-checks 2l-1100-handoff 2l-1100-readback-case 2l-1100-reports 2l-1100-loop-paths \
  2l-1100-pictures 2l-1100-port-reference

2l-1100-synth:
	$(l3_make) synth $(L3_VARS)

2l-1100-place:
	$(l3_make) place $(L3_VARS)

2l-1100-cts:
	$(l3_make) cts $(L3_VARS)

# TRIAL
# The unchanged RTL at the grade's period, through the tree stage's repair
# and the repair on global routes, with no detailed route.
2l-1100-trial:
	$(l3_make) $(L3_LAYOUT_DIR)/7_global_route.odb $(L3_VARS)

# CONSTRAINTS
# The grade's functional SDC is release 2.0's with the listed lines changed,
# and nothing else. The failing case changes one more line.
L3_SDC_CHANGES := tests/cases/sdc_1100_changes.tsv
check-sdc-1100:
	$(PYTHON) scripts/check_sdc_variant.py --base $(FUNC_SDC) --variant $(L3_SDC) --changes $(L3_SDC_CHANGES)

check-sdc-1100-case:
	mkdir -p $(L3_DIR)/checks
	sed 's/-max 900 \$$bus_inputs/-max 800 $$bus_inputs/' $(L3_SDC) > $(L3_DIR)/checks/sdc_extra_change.sdc
	! cmp -s $(L3_SDC) $(L3_DIR)/checks/sdc_extra_change.sdc
	if $(PYTHON) scripts/check_sdc_variant.py --base $(FUNC_SDC) --variant $(L3_DIR)/checks/sdc_extra_change.sdc \
	  --changes $(L3_SDC_CHANGES) > $(L3_DIR)/checks/sdc_extra_change.log 2>&1; then \
	  cat $(L3_DIR)/checks/sdc_extra_change.log; echo "ERROR: the changed SDC passed"; exit 1; fi
	grep '^MISS' $(L3_DIR)/checks/sdc_extra_change.log

# LAYOUT
# The whole flow at the grade's period, for a measure of the unchanged RTL
# after detailed routing.
2l-1100-route:
	$(l3_make) route $(L3_VARS)

# TRIAL PICTURES
# The placement at global route with the units coloured, and the congested
# global-routing cells before and after the repair on global routes.
L3_TRIAL_DEF := $(L3_LAYOUT_DIR)/7_global_route.def
2l-1100-trial-pictures:
	env $(LAYOUT_ENV) LAYOUT_DIR=$(L3_LAYOUT_DIR) PICTURE_DEF=$(L3_TRIAL_DEF) PICTURE_FILE=$(abspath $(L3_LAYOUT_DIR)/trial_placement.png) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -exit flow/floorplan_picture.tcl > $(L3_LAYOUT_DIR)/trial_placement.log 2>&1
	test -s $(L3_LAYOUT_DIR)/trial_placement.png
	$(PYTHON) scripts/congestion_map.py --def $(L3_TRIAL_DEF) --macro-lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	  --report "global route=$(L3_LAYOUT_DIR)/reports/7_congestion.rpt" \
	  --report "after repair=$(L3_LAYOUT_DIR)/reports/7_congestion_repaired.rpt" --out $(L3_LAYOUT_DIR)/trial_congestion.png

# OWN CHECKS
# Release 2.0's checks on the grade's routed layout, with its functional SDC
# and clk_core period. The placement is taken as it stands (-o), because the
# floorplan check reads the final layout and must never start a rebuild.
2l-1100-own-checks:
	$(l3_make) checks $(L3_CHECK_VARS) XCHECK_NETLIST=$(L3_LAYOUT_DIR)/final.v
	$(l3_make) check-spares check-spares-case spare-report $(L3_CHECK_VARS)
	$(l3_make) check-cases-spares CHECKS_DIR=$(L3_CHECKS_DIR)
	mkdir -p $(L3_CHECKS_DIR)
	$(l3_make) check-floorplan $(L3_VARS) CHECK_PLACED_DEF=$(L3_LAYOUT_DIR)/final.def -o $(L3_LAYOUT_DIR)/4_place.odb \
	  > $(L3_CHECKS_DIR)/floorplan.log 2>&1; status=$$?; \
	  grep -E '^(MISS|check_floorplan)|utilization|scan flops|spare' $(L3_CHECKS_DIR)/floorplan.log; exit $$status

# HAND-OFF VIEWS
2l-1100-handoff:
	$(l3_make) handoff $(L3_HANDOFF_VARS)

2l-1100-readback-case:
	$(l3_make) check-readback-case $(L3_HANDOFF_VARS)

# PICTURES
# Drawn anew each time from the routed layout as it stands, which is never
# rebuilt here.
2l-1100-pictures:
	rm -f $(L3_LAYOUT_DIR)/$(TOP)_floorplan.png $(L3_LAYOUT_DIR)/$(TOP).png $(L3_LAYOUT_DIR)/$(TOP)_layers.png
	$(l3_make) $(L3_LAYOUT_DIR)/$(TOP)_floorplan.png $(L3_LAYOUT_DIR)/$(TOP).png $(L3_LAYOUT_DIR)/$(TOP)_layers.png \
	  $(L3_VARS) -o $(L3_LAYOUT_DIR)/final.odb

# LOOP PATHS
# The pass loop at SS on the grade's sign-off parasitics (design review V6).
2l-1100-loop-paths:
	$(l3_make) loop-paths $(L3_VARS) LOOP_SPEF=$(L3_SIGNOFF_DIR)/parasitics/SS.spef LOOP_LOG=$(L3_CHECKS_DIR)/loop_paths.log

# REPORTS
# Generated for the grade's released layout and kept in doc/. A trial run
# gives all three files elsewhere on the command line.
2l-1100-reports: SKEW_DOC = doc/skew_schedule_3.0.txt
2l-1100-reports: HOLD_DOC = doc/hold_buffers_3.0.txt
2l-1100-reports: SPARE_DOC = doc/spare_cells_3.0.txt
2l-1100-reports: EARLY_DOC = doc/early_leaves_3.0.txt
2l-1100-reports:
	@test -n "$(RUN)" || { echo "ERROR: name the run that made the layout, e.g. make 2l-1100-reports RUN=25"; exit 1; }
	$(MAKE) skew-schedule SKEW_SCHEDULE=$(L3_CHECKS_DIR)/clocks/skew_schedule.txt SKEW_DOC=$(SKEW_DOC)
	$(MAKE) hold-buffers $(L3_VARS) HOLD_SPEF_DIR=$(L3_SIGNOFF_DIR)/parasitics HOLD_CHECKS_DIR=$(L3_CHECKS_DIR) \
	  CHECK_FUNC_SDC=$(L3_SDC) HOLD_DOC=$(HOLD_DOC)
	$(MAKE) spare-report-doc $(L3_CHECK_VARS) SPARE_DOC=$(SPARE_DOC)
	$(MAKE) 2l-1100-early-leaves EARLY_DOC=$(EARLY_DOC)

# The skew schedule lists the sinks whose clock path the tree builder did
# not make; the registers that the fix stage hangs on an earlier leaf are
# tree sinks, so they get a table of their own. COMMIT names the layout's
# commit where it is not this checkout's.
EARLY_DOC ?= $(L3_CHECKS_DIR)/early_leaves.txt
.PHONY: 2l-1100-early-leaves
2l-1100-early-leaves:
	$(PYTHON) scripts/early_leaves.py --fix-report $(L3_LAYOUT_DIR)/reports/9_fix.rpt \
	  --sinks-ss $(L3_CHECKS_DIR)/clocks/func_SS.sinks.tsv --sinks-ff $(L3_CHECKS_DIR)/clocks/func_FF.sinks.tsv --out $(EARLY_DOC) \
	  --header "Generated by scripts/early_leaves.py (make 2l-1100-early-leaves) in run $(RUN) for the layout of commit $(or $(COMMIT),$$(git rev-parse --short HEAD)); do not edit."

# PORT BUDGET REFERENCE
# As for release 2.0, after a sign-off run of the grade. The comparison's own
# exit status counts, not that of tee.
L3_PORT_DIR := $(L3_CHECKS_DIR)/port_reference
2l-1100-port-reference:
	mkdir -p $(L3_PORT_DIR)
	set -o pipefail; for rule in shared per_corner; do \
	  env $(LAYOUT_ENV) LEVEL_SETTINGS=$(L3_SETTINGS) SDC_FILE=$(L3_SDC) PORT_DB=$(L3_LAYOUT_DIR)/final.odb \
	    PORT_SPEF_SS=$(L3_SIGNOFF_DIR)/parasitics/SS.spef PORT_SPEF_FF=$(L3_SIGNOFF_DIR)/parasitics/FF.spef \
	    PORT_RULE=$$rule PORT_OUT=$(L3_PORT_DIR)/$$rule.tsv $(LAYPNR) -no_splash -threads $(LAYOUT_THREADS) \
	    -exit scripts/port_reference.tcl > $(L3_PORT_DIR)/$$rule.log 2>&1 || { tail -20 $(L3_PORT_DIR)/$$rule.log; exit 1; }; \
	  grep '^REFERENCE' $(L3_PORT_DIR)/$$rule.log; \
	  $(PYTHON) scripts/port_reference.py --flow $(L3_PORT_DIR)/$$rule.tsv --label $$rule \
	    --signoff-ss $(L3_SIGNOFF_DIR)/timing/func/SS/sta.tsv --signoff-ff $(L3_SIGNOFF_DIR)/timing/func/FF/sta.tsv \
	    | tee $(L3_PORT_DIR)/$$rule.txt || exit 1; \
	done

# ONE-SIDED RAILS
# No rail segment between a row end and the first strap of its net may be
# longer than half a net's M5 strap pitch, and only caps, taps and fill may
# stand in the keep-off zones.
l3_one_sided = env $(LAYOUT_ENV) LEVEL_SETTINGS=$(L3_SETTINGS) CHECK_DEF=$(1) $(OPENROAD) -no_splash -exit scripts/check_one_sided.tcl
.PHONY: 2l-1100-check-one-sided 2l-1100-check-one-sided-case 2l-1100-drop-map 2l-1100-power-sources-check
2l-1100-check-one-sided:
	mkdir -p $(L3_CHECKS_DIR)
	$(call l3_one_sided,$(L3_LAYOUT_DIR)/final.def) > $(L3_CHECKS_DIR)/one_sided.log 2>&1; status=$$?; \
	  grep -E '^(CHECK|NOTE|ERROR)' $(L3_CHECKS_DIR)/one_sided.log; \
	  grep -q '^CHECK one_sided_rail_VSS' $(L3_CHECKS_DIR)/one_sided.log || { echo "ERROR: no result in one_sided.log"; exit 1; }; \
	  exit $$status

# Two copies of the layout must fail it: one without the east edge's VDD
# strap, and one with an east port buffer moved into the keep-off zone.
l3_case_dir = $(L3_CHECKS_DIR)/one_sided_cases
2l-1100-check-one-sided-case:
	mkdir -p $(l3_case_dir)
	grep -v 'NEW M5 120 + SHAPE STRIPE ( 139400 ' $(L3_LAYOUT_DIR)/final.def > $(l3_case_dir)/no_east_strap.def
	! cmp -s $(L3_LAYOUT_DIR)/final.def $(l3_case_dir)/no_east_strap.def
	awk '!done && /^ *- port_buffer_out[0-9]+ .*\( 13[89][0-9][0-9][0-9] [0-9]+ \)/ {sub(/\( 13[89][0-9][0-9][0-9] /, "( 139000 "); done = 1} {print}' \
	  $(L3_LAYOUT_DIR)/final.def > $(l3_case_dir)/buffer_in_zone.def
	! cmp -s $(L3_LAYOUT_DIR)/final.def $(l3_case_dir)/buffer_in_zone.def
	status=0; for case in no_east_strap:one_sided_rail_VDD buffer_in_zone:keep_off_cells; do \
	  name=$${case%:*}; check=$${case#*:}; \
	  if $(call l3_one_sided,$(l3_case_dir)/$$name.def) > $(l3_case_dir)/$$name.log 2>&1; then result=pass; else result=fail; fi; \
	  grep -q "^CHECK $$check .* FAIL$$" $(l3_case_dir)/$$name.log || result=crash; \
	  grep -E '^CHECK' $(l3_case_dir)/$$name.log; \
	  echo "one_sided_$$name: $$result, expected fail"; test $$result = fail || status=1; \
	done; exit $$status

# DROP MAP
# After a sign-off run: the worst pin of each square micron, both rails.
2l-1100-drop-map:
	mkdir -p $(L3_CHECKS_DIR)
	$(PYTHON) scripts/drop_map.py --ir $(L3_SIGNOFF_DIR)/ir --out $(L3_CHECKS_DIR)/drop_map.png | tee $(L3_CHECKS_DIR)/drop_map.txt

# FEED POINTS
# The grade adds only M5 straps, so its feed points must equal release 2.0's.
2l-1100-power-sources-check:
	$(l3_make) $(L3_LAYOUT_DIR)/2_pdn.odb $(L3_VARS)
	diff <(grep -v '^#' $(L2_POWER)) $(L3_LAYOUT_DIR)/reports/power_sources.toml \
	  && echo "feed points of the grade equal release 2.0's"

# CLOCK PATH COMPARISON
# After a sign-off run: the late and early clock paths of the two port
# reference registers, pin by pin, in the flow's timer and in a session of
# sign-off's timer that reads the run's own libraries, netlist, SPEF and
# effective SDC (design review G9). The join fails on any pin that differs
# by more than its tolerance.
L3_CLOCK_PINS ?= u_back.u_extract_split.s3_key[74]$$_DFF_P_/CLK u_back.u_stash_out.head[902]$$_DFFE_PP_/CLK
l3_clock_dir = $(L3_CHECKS_DIR)/clock_path
.PHONY: 2l-1100-clock-path
2l-1100-clock-path:
	mkdir -p $(l3_clock_dir)
	libs=$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(L3_SIGNOFF_DIR)/timing/func/SS/sta.tcl | tr -d '"'); \
	  test -n "$$libs" || { echo "ERROR: no library list in $(L3_SIGNOFF_DIR)/timing/func/SS/sta.tcl"; exit 1; }; \
	  env COMPARE_LIBS="$$libs" COMPARE_NETLIST=$(L3_SIGNOFF_DIR)/layout/final.v COMPARE_SPEF=$(L3_SIGNOFF_DIR)/parasitics/SS.spef \
	    COMPARE_SDC=$(L3_SIGNOFF_DIR)/timing/func/SS/effective.sdc COMPARE_PINS='$(L3_CLOCK_PINS)' \
	    COMPARE_OUT=$(l3_clock_dir)/signoff_ss.txt sta -no_splash -exit scripts/clock_path_compare_sta.tcl \
	    > $(l3_clock_dir)/signoff_ss.log 2>&1 || { tail -20 $(l3_clock_dir)/signoff_ss.log; exit 1; }
	env $(LAYOUT_ENV) RESULTS_DIR=$(l3_clock_dir)/flow REPORTS_DIR=$(l3_clock_dir)/flow SDC_FILE=$(L3_SDC) LEVEL_SETTINGS=$(L3_SETTINGS) \
	  COMPARE_DB=$(L3_LAYOUT_DIR)/final.odb COMPARE_SPEF_SS=$(L3_SIGNOFF_DIR)/parasitics/SS.spef \
	  COMPARE_SPEF_FF=$(L3_SIGNOFF_DIR)/parasitics/FF.spef COMPARE_PINS='$(L3_CLOCK_PINS)' COMPARE_OUT=$(l3_clock_dir)/flow_ss.txt \
	  $(LAYPNR) -no_splash -threads 2 -exit scripts/clock_path_compare.tcl > $(l3_clock_dir)/flow_ss.log 2>&1 \
	  || { tail -20 $(l3_clock_dir)/flow_ss.log; exit 1; }
	$(PYTHON) scripts/clock_path_compare.py --flow $(l3_clock_dir)/flow_ss.txt --signoff $(l3_clock_dir)/signoff_ss.txt \
	  | tee $(l3_clock_dir)/compare.txt; exit $${PIPESTATUS[0]}

# SIGN-OFF
# The grade is rebuilt to GDS, signed off in one run, and every own check,
# the hand-off views with their read-back, the loop paths, the drop map and
# the clock-path comparison follow on that layout.
.PHONY: 2l-1100-signoff 2l-1100-signoff-run 2l-1100-after-signoff
2l-1100-signoff: 2l-1100-route 2l-1100-power-sources-check
	$(MAKE) 2l-1100-signoff-run
	$(MAKE) 2l-1100-after-signoff

# SIGNOFF_RECORD=--record renews the grade's rows in runs/signoff.csv.
SIGNOFF_RECORD ?=
2l-1100-signoff-run:
	$(SIGNOFF) run $(L3_CONFIG) -j $(THREADS) $(SIGNOFF_RECORD)

# Every step runs even if an earlier one failed, and the last line counts them.
L3_AFTER_STEPS := 2l-1100-own-checks 2l-1100-check-one-sided 2l-1100-check-one-sided-case 2l-1100-loop-paths \
  2l-1100-handoff 2l-1100-readback-case 2l-1100-drop-map 2l-1100-clock-path
2l-1100-after-signoff:
	@passed=0; failed=0; for step in $(L3_AFTER_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "grade checks after sign-off: $$passed passed, $$failed failed"; test $$failed -eq 0
