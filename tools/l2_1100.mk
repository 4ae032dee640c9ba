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
  FUNC_SDC=$(L3_SDC) EQ_DIR=$(L3_DIR)/eqcheck
l3_make = $(MAKE) --no-print-directory

.PHONY: 2l-1100-synth 2l-1100-place 2l-1100-cts 2l-1100-trial 2l-1100-route 2l-1100-trial-pictures check-sdc-1100 \
  check-sdc-1100-case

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
