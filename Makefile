# Aplite-HSE build. Results go under build/, which may be a link to a cache.

SHELL := /bin/bash
CONFIG := signoff/aplite_hse.toml
THREADS ?= 8
SIGNOFF ?= signoff

.PHONY: all test ci unit notice-proof check-touch check-touch-case model signoff signoff-run own-checks power-sources release-2.0 release-1.2 release-1.4 \
  skew-schedule hold-buffer-tables hold-buffers check-hold-buffer-case clean

all: 2l-1100-route

include tools/synth.mk
include tools/layout.mk
include tools/handoff.mk
include tools/checks.mk
include tools/r13.mk
include tools/eco.mk
include tools/r14.mk
include tools/l2.mk
include tools/l2_1100.mk
include tools/latency.mk
include tb/bench.mk

# CHECKS RUN ON EVERY LANDING
# Each step runs even if an earlier one failed, and the last line counts them.
# The placed flow, its equivalence, early sign-off and floorplan check run at
# the 1.1 GHz grade, the level that is released.
CI_STEPS := \
  "$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_function" \
  "$(SIGNOFF) run signoff/aplite_hse_2l.toml --only design,bench -j $(THREADS) --out build/signoff/ci_2l_function" \
  "$(SIGNOFF) run signoff/aplite_hse_2l_1100.toml --only design,bench -j $(THREADS) --out build/signoff/ci_2l_1100_function" \
  "$(MAKE) check-sdc-1100" \
  "$(MAKE) check-sdc-1100-case" \
  "$(MAKE) unit" \
  "$(MAKE) unit DESIGN_JSON=design_2l.json UNIT_DIR=build/unit_2l" \
  "$(MAKE) latency-2l" \
  "$(MAKE) latency-2l-case" \
  "$(MAKE) notice-proof" \
  "$(MAKE) place $(L3_VARS)" \
  "$(MAKE) check-touch $(L3_VARS)" \
  "$(MAKE) check-touch-case $(L3_VARS)" \
  "$(MAKE) check-stamp-case $(L3_VARS)" \
  "$(MAKE) check-floorplan $(L3_VARS)" \
  "$(MAKE) equivalence $(L3_VARS) NETLIST=$(L3_LAYOUT_DIR)/placed.v" \
  "$(MAKE) early $(L3_VARS)" \
  "$(MAKE) check-xcheck"

test: ci

ci:
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if eval "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# UNIT BENCHES
# Every bench builds under UNIT_DIR from the RTL in UNIT_RTL_DIR, with the
# top's lane count, since that is the block that is built. The front half's
# tests, as its script lists them, run one by one, so that a listed miss hides
# no other test.
# UNIT_MISSES holds one line for each expected miss: the unit, a text of its
# first error line, and the reason, separated by " | ". A listed unit must fail
# with that text, and every other unit must pass.
UNIT_DIR ?= build/unit
UNIT_RTL_DIR ?= rtl
UNIT_MISSES ?= tests/unit_misses.txt
UNIT_FRONT_TESTS := $(shell sed -n 's/^tests=\$${TESTS:-"\(.*\)"}$$/\1/p' tb/unit/run_front.sh)
unit_names := back regs counters $(addprefix front:,$(UNIT_FRONT_TESTS))
unit_dir = $(abspath $(UNIT_DIR))
unit_rtl = $(abspath $(UNIT_RTL_DIR))

# The back half's script takes its sources and its build folder from the tree
# that holds it, so it is run from a tree of links.
unit:
	@test -f $(UNIT_MISSES) || { echo "ERROR: no list of expected misses in $(UNIT_MISSES)"; exit 1; }
	@test -n "$(RECORD_LANES)" || { echo "ERROR: no lane count"; exit 1; }
	@test -n "$(UNIT_FRONT_TESTS)" || { echo "ERROR: no test list found in tb/unit/run_front.sh"; exit 1; }
	@mkdir -p $(unit_dir)/back/tree
	@ln -sfn $(unit_rtl) $(unit_dir)/back/tree/rtl
	@ln -sfn $(CURDIR)/tb $(unit_dir)/back/tree/tb
	@echo "unit benches on $(UNIT_RTL_DIR) at $(RECORD_LANES) lane(s)"; \
	passed=0; missed=0; failed=0; \
	while IFS= read -r line; do \
	  unit=$$(echo "$$line" | awk -F' [|] ' '{print $$1}'); \
	  fields=$$(echo "$$line" | awk -F' [|] ' '{print NF}'); \
	  if [ -n "$$line" ] && { [ "$$fields" != 3 ] || ! echo " $(unit_names) " | grep -q " $$unit "; }; then \
	    echo "FAIL $(UNIT_MISSES): not a known unit with a text and a reason: $$line"; failed=$$((failed + 1)); \
	  fi; \
	done < $(UNIT_MISSES); \
	for unit in $(unit_names); do \
	  log=$(unit_dir)/$${unit/:/_}.log; \
	  case $$unit in \
	    back) command="$(unit_dir)/back/tree/tb/unit/run_back.sh 1 $(RECORD_LANES)";; \
	    front:*) command="env BUILD=$(unit_dir)/front RTL=$(unit_rtl) LANES=$(RECORD_LANES) TESTS=$${unit#front:} tb/unit/run_front.sh";; \
	    *) command="env BUILD_DIR=$(unit_dir)/$$unit RTL_DIR=$(unit_rtl) tb/unit/run_$$unit.sh";; \
	  esac; \
	  start=$$SECONDS; \
	  if $$command > $$log 2>&1; then result=pass; else result=fail; fi; \
	  seconds=$$((SECONDS - start)); \
	  first=$$(grep -m 1 -E '^FAIL|ERROR|%Error|%Fatal' $$log | sed 's/^ *//'); \
	  expected=$$(awk -F' [|] ' -v unit=$$unit '$$1 == unit {print $$2}' $(UNIT_MISSES)); \
	  reason=$$(awk -F' [|] ' -v unit=$$unit '$$1 == unit {print $$3}' $(UNIT_MISSES)); \
	  if [ $$result = pass ] && [ -z "$$expected" ]; then \
	    echo "PASS $$unit ($$seconds s)"; passed=$$((passed + 1)); \
	  elif [ $$result = fail ] && [ -n "$$expected" ] && [[ "$$first" == *"$$expected"* ]]; then \
	    echo "MISS $$unit ($$first): $$reason"; missed=$$((missed + 1)); \
	  elif [ $$result = fail ]; then \
	    echo "FAIL $$unit, see $$log$${expected:+ (listed as a miss with \"$$expected\")}"; grep -m 3 -E '^FAIL|ERROR|%Error|%Fatal' $$log || tail -n 5 $$log; failed=$$((failed + 1)); \
	  else \
	    echo "FAIL $$unit passes, but $(UNIT_MISSES) lists it as a miss"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "unit benches: $$passed passed, $$missed listed misses, $$failed failed"; test $$failed -eq 0

# TOUCHED SOURCES
# Synthesis and layout judge their inputs by content, so touching every source
# must leave the placement up to date. The stamps are brought up to date first,
# as any run does, and question mode then takes FORCE as old, so that it judges
# the stamps by their dates alone. The PDK lies outside the checkout and is not
# touched. The netlist is held (-o) while the stamps are brought up to date, or
# its stamp would synthesize it first, and question mode then judges it.
touch_stamps = $(SYNTH_STAMPS) $(SYNTH_DIR)/record_lanes $(wildcard $(LAYOUT_DIR)/stamps/*.md5 $(LAYOUT_DIR)/stamps/*.vars) \
  $(pdk_stamp)
check-touch:
	@test -f $(LAYOUT_DIR)/4_place.odb || { echo "ERROR: no placement in $(LAYOUT_DIR); run make place first"; exit 1; }
	@sources="$$(ls rtl/*.sv; cat $(wildcard $(SYNTH_DIR)/stamps/*.md5 $(LAYOUT_DIR)/stamps/*.md5) /dev/null | awk '{print $$2}')"; \
	touch $$sources && echo "touched $$(echo "$$sources" | sort -u | wc -l) sources of synthesis and layout"
	@$(MAKE) --no-print-directory -o $(LAYOUT_NETLIST) $(touch_stamps)
	@$(MAKE) --no-print-directory -q -o FORCE --debug=why $(LAYOUT_DIR)/4_place.odb > $(LAYOUT_DIR)/check_touch.log 2>&1; \
	status=$$?; cat $(LAYOUT_DIR)/check_touch.log; \
	case $$status in \
	  0) echo "check_touch: $(LAYOUT_DIR)/4_place.odb is up to date after the sources were touched";; \
	  1) echo "check_touch: FAIL, touched sources would rebuild $(LAYOUT_DIR)/4_place.odb"; exit 1;; \
	  *) echo "ERROR: make could not judge $(LAYOUT_DIR)/4_place.odb"; exit 1;; \
	esac

# The check must fail when a stamp says that an RTL file changed. The stamp is
# put back with its date afterwards, so nothing is rebuilt later.
touch_case_stamp = $(firstword $(call synth_stamp,$(RTL_FILES)))
check-touch-case:
	@test -f $(touch_case_stamp) || { echo "ERROR: no stamp $(touch_case_stamp); run make place first"; exit 1; }
	cp -p $(touch_case_stamp) $(touch_case_stamp).saved
	sed -i 's/^[0-9a-f]/x/' $(touch_case_stamp)
	@if $(MAKE) --no-print-directory check-touch > $(LAYOUT_DIR)/check_touch_case.log 2>&1; then result=pass; else result=fail; fi; \
	cp -p $(touch_case_stamp).saved $(touch_case_stamp); rm -f $(touch_case_stamp).saved; \
	cat $(LAYOUT_DIR)/check_touch_case.log; \
	grep -q "update target '$(SYNTH_DIR)/$(TOP).v' due to: $(touch_case_stamp)" $(LAYOUT_DIR)/check_touch_case.log || result=crash; \
	echo "check_touch_changed_stamp: $$result, expected fail"; test $$result = fail

# The check must also fail when a setting changes. With SPARES flipped from the
# build's value, the variable stamps are rewritten and must be the reason for a
# rebuild. They are put back with their dates afterwards.
.PHONY: check-stamp-case
stamp_case_spares = $(if $(filter 0,$(SPARES)),1,0)
stamp_case_saved = $(LAYOUT_DIR)/stamps_saved
check-stamp-case:
	@ls $(LAYOUT_DIR)/stamps/*.vars > /dev/null 2>&1 || { echo "ERROR: no variable stamps in $(LAYOUT_DIR)/stamps; run make place first"; exit 1; }
	rm -rf $(stamp_case_saved)
	mkdir -p $(stamp_case_saved)
	cp -p $(LAYOUT_DIR)/stamps/*.vars $(stamp_case_saved)/
	@if $(MAKE) --no-print-directory check-touch SPARES=$(stamp_case_spares) > $(LAYOUT_DIR)/check_stamp_case.log 2>&1; then result=pass; else result=fail; fi; \
	cp -p $(stamp_case_saved)/*.vars $(LAYOUT_DIR)/stamps/ && rm -rf $(stamp_case_saved) || result=crash; \
	cat $(LAYOUT_DIR)/check_stamp_case.log; \
	test $$result = pass || grep -Eq "update target '[^']+' due to: (.* )?$(LAYOUT_DIR)/stamps/[^ ]+[.]vars" $(LAYOUT_DIR)/check_stamp_case.log || result=crash; \
	echo "check_stamp_spares: $$result, expected fail"; test $$result = fail

# NOTICE PROOF
# The tracker never puts a notice in one pass with a split or lane line,
# which makes the two-lane mutation survivor in the stash build's notice
# slot equivalent (Aplite-HSE verification, section Coverage and mutants).
# The broken task proves a copy without the walk's clear, and must fail.
NOTICE_DIR := build/notice_alone
notice-proof:
	rm -rf $(NOTICE_DIR)
	mkdir -p $(NOTICE_DIR)
	cp rtl/hse_tracker.sv $(NOTICE_DIR)/
	patch -s --fuzz=0 $(NOTICE_DIR)/hse_tracker.sv tests/cases/notice_alone_broken.patch
	sby --prefix $(NOTICE_DIR)/run -f tests/cases/notice_alone.sby > $(NOTICE_DIR).log 2>&1; status=$$?; \
	  grep -E 'DONE' $(NOTICE_DIR).log; \
	  grep -q 'run_rtl\] DONE (PASS' $(NOTICE_DIR).log && grep -q 'run_broken\] DONE (FAIL' $(NOTICE_DIR).log || status=1; \
	  exit $$status

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C model all

# SIGN-OFF (outside CI)
# The feed points follow the grid, so they are written by the grid stage and kept in the configuration.
power-sources: $(LAYOUT_DIR)/2_pdn.odb
	{ echo "# Generated by flow/pdn.tcl from the M8/M9 strap ends (make power-sources); do not edit."; \
	  cat $(LAYOUT_DIR)/reports/power_sources.toml; } > signoff/aplite_hse.power.toml

# The product is release 3.0, the 1.1 GHz grade. Release 2.0 and the
# one-lane releases have targets of their own.
signoff: 2l-1100-signoff

# RELEASE 2.0 (outside CI)
# Rebuilt and signed off, and compared with run 23's checksums. Since the
# reset terms of the handshake outputs came into rtl/ and tb/, this holds
# only at commit 6ba3108, the last before them.
release-2.0: 2l-signoff

signoff-run:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS)

# The four-state run takes the final netlist here, and the RTL in CI.
own-checks:
	$(MAKE) checks XCHECK_NETLIST=$(LAYOUT_DIR)/final.v \
	  CHECK_SPEF_SS=build/signoff/aplite_hse/parasitics/SS.spef CHECK_SPEF_FF=build/signoff/aplite_hse/parasitics/FF.spef
	$(MAKE) check-spares check-spares-case check-cases-spares spare-report
	env $(LAYOUT_ENV) CHECK_PLACED_DEF=$(LAYOUT_DIR)/final.def $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
	  > build/checks/floorplan_final.log 2>&1; status=$$?; grep -E '^(MISS|check_floorplan)|utilization|scan flops|spare' build/checks/floorplan_final.log; exit $$status

# RELEASE 1.2 (outside CI)
# Release 1.1 is built again from its own sources without spare cells and
# signed off, then release 1.2's ECO is made on it and signed off, as the
# release's own commit did it. Run at commit 6ba3108, as release 2.0.
release-1.2:
	$(MAKE) r11-layout
	$(MAKE) r11-signoff
	$(MAKE) eco-signoff SPARES=0

# RELEASE 1.4 (outside CI)
# Release 1.3 is built again from its own sources with spare cells and signed
# off, then release 1.4's metal-only ECO is made on it and signed off. Both
# layouts must equal the released ones, by the checksums of run 19's DEF and
# GDS files. Run at commit 6ba3108, as release 2.0: the patches that take
# the sources back to release 1.3 do not take out the later reset terms.
RELEASE_1_4_SUMS := runs/19_release_1_4.md5
release-1.4:
	$(MAKE) r13-layout
	$(MAKE) r13-signoff
	$(MAKE) r14-signoff
	$(PYTHON) scripts/check_release_sums.py --check $(RELEASE_1_4_SUMS)

# SKEW SCHEDULE
# The report of the released layout is kept in doc/ as a generated file, with
# the run and commit that made it on its first line.
SKEW_DOC ?= doc/skew_schedule.txt
skew-schedule:
	@test -n "$(RUN)" || { echo "ERROR: name the run that made the report, e.g. make skew-schedule RUN=09"; exit 1; }
	@test -s $(SKEW_SCHEDULE) || { echo "ERROR: no skew schedule in $(SKEW_SCHEDULE); run make own-checks"; exit 1; }
	{ echo "Generated by scripts/check_clocks.tcl (make own-checks) in run $(RUN) at commit $$(git rev-parse --short HEAD), copied by make skew-schedule; do not edit."; \
	  cat $(SKEW_SCHEDULE); } > $(SKEW_DOC)

# HOLD BUFFERS
# After a sign-off run: the hold buffers of the layout by unit, path class and
# cell, timed in both modes at SS and FF on the sign-off's parasitics. The
# report of the released layout is kept in doc/ as a generated file. COMMIT
# names the layout's commit where it is not this checkout's. A level with a
# functional SDC of its own names it in CHECK_FUNC_SDC, as for the clock check.
HOLD_CHECKS_DIR ?= build/checks
hold_dir = $(HOLD_CHECKS_DIR)/hold_buffers
HOLD_SPEF_DIR ?= build/signoff/$(TOP)/parasitics
HOLD_DOC ?= doc/hold_buffers.txt
hold_margin = $(shell awk '$$1 == "set" && $$2 == "hold_margin" {print $$3}' flow/settings.tcl)
hold-buffer-tables:
	rm -rf $(hold_dir)
	mkdir -p $(hold_dir)
	status=0; pids=""; \
	for run in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  env CHECK_DEF=$(LAYOUT_DIR)/final.def HOLD_SPEF=$(HOLD_SPEF_DIR)/$$corner.spef \
	    HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_SDC=$(check_mode_sdc) HOLD_OUT=$(hold_dir) \
	    FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_splash -threads 1 -exit scripts/hold_buffers.tcl \
	    > $(hold_dir)/$${mode}_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^NOTE.*rows written' $(hold_dir)/*.log; exit $$status

hold-buffers: hold-buffer-tables
	@test -n "$(RUN)" || { echo "ERROR: name the run that made the layout, e.g. make hold-buffers RUN=11"; exit 1; }
	@test -n "$(hold_margin)" || { echo "ERROR: no hold_margin in flow/settings.tcl"; exit 1; }
	$(PYTHON) scripts/hold_buffers.py --dir $(hold_dir) --out $(hold_dir)/report.txt --run $(RUN) \
	  --commit $(or $(COMMIT),$$(git rev-parse --short HEAD)) --cells-log $(HOLD_CHECKS_DIR)/cells.log --margin $(hold_margin)
	{ echo "Generated by make hold-buffers (scripts/hold_buffers.tcl and scripts/hold_buffers.py) in run $(RUN); do not edit."; \
	  cat $(hold_dir)/report.txt; } > $(HOLD_DOC)

# The report's join must fail on a session table that is cut short.
check-hold-buffer-case:
	rm -rf $(hold_dir)_cut
	cp -r $(hold_dir) $(hold_dir)_cut
	sed -i '$$d' $(hold_dir)_cut/func_FF.paths.tsv
	if $(PYTHON) scripts/hold_buffers.py --dir $(hold_dir)_cut --out $(hold_dir)_cut/report.txt \
	  > $(hold_dir)_cut/join.log 2>&1; then result=pass; else result=fail; fi; \
	cat $(hold_dir)_cut/join.log; \
	grep -q '^CHECK hold_buffer_report_inputs .* FAIL$$' $(hold_dir)_cut/join.log || result=crash; \
	echo "hold_buffers_cut_table: $$result, expected fail"; test $$result = fail

# PICTURES
# The README's picture is a reduced copy of the floorplan picture; the routed
# picture goes with each run record.
doc/layout.png: $(LAYOUT_DIR)/$(TOP)_floorplan.png
	convert $< -resize 300x -colors 32 $@

clean:
	rm -rf build/synth build/layout $(EQ_DIR) build/bench build/checks build/signoff build/handoff $(UNIT_DIR)
