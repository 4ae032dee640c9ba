# TOOLS
POPPY ?= poppy
OPENROAD ?= openroad
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

# INPUTS
DESIGN_JSON ?= design.json
CHECKS_DIR ?= build/checks
CHECK_DEF ?= build/layout/final.def
CHECK_NETLIST_FINAL ?= build/layout/final.v
CHECK_SPEF_SS ?=
CHECK_SPEF_FF ?=
XCHECK_NETLIST ?=
XCHECK_SEED ?= 1
XCHECK_TB ?= tb/xcheck_tb.sv
CHECK_THREADS ?= 4
# The timing sessions read constraints/aplite_hse_<mode>.sdc, unless a level
# names a functional SDC of its own.
CHECK_FUNC_SDC ?=
check_mode_sdc = $(if $(CHECK_FUNC_SDC),$$([ $$mode = func ] && echo $(CHECK_FUNC_SDC) || echo $(SHIFT_SDC)),constraints/$(TOP)_$$mode.sdc)

check_rtl := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
check_lib_dir := $(FLOW_HOME)/platforms/asap7/lib/NLDM
check_libs := $(foreach vt,LVT RVT SLVT,$(check_lib_dir)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(check_lib_dir)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(check_lib_dir)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(check_lib_dir)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(check_lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(check_lib_dir)/fakeregfile_128x64.lib
check_kit_models := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
check_models := $(CHECKS_DIR)/models/asap7_cells.v
check_sim = $(POPPY) sim --threads $(CHECK_THREADS) --timescale 1ns/1ps --seed $(XCHECK_SEED)

.PHONY: checks check-xcheck check-cells check-clocks check-scan check-cases

checks: check-xcheck check-cells check-clocks check-scan

# KIT CELL MODELS
# The kit ships models of its RVT cells only. A run-time copy under build/ adds
# the same models under the LVT, SLVT and SRAM names, leaving out the
# primitives, which may be defined once.
$(check_models): $(check_kit_models)
	@test -n "$(check_kit_models)" || { echo "ERROR: no cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	mkdir -p $(@D)
	cat $(check_kit_models) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v > $@.tmp
	for flavour in L SL SRAM; do \
	  awk -v flavour=$$flavour '/^module /{keep=1} keep{gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavour); print} /^endmodule/{keep=0}' \
	    $(check_kit_models) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v >> $@.tmp; \
	done
	mv $@.tmp $@

# FOUR-STATE RUN
# The RTL runs with the project's models of the kit cells that it instantiates.
# A netlist (XCHECK_NETLIST, one or more files) runs with the kit's models and
# without specify blocks.
xcheck_dir := $(CHECKS_DIR)/xcheck
check-xcheck: $(if $(XCHECK_NETLIST),$(check_models))
	mkdir -p $(xcheck_dir)
	printf '%s\n' $(if $(XCHECK_NETLIST),$(XCHECK_NETLIST) $(check_models),$(check_rtl) tb/asap7_cells.sv) \
	  tb/fakeregfile_128x64.sv $(XCHECK_TB) > $(xcheck_dir)/files.f
	$(check_sim) $(if $(XCHECK_NETLIST),-nospecify) -f $(xcheck_dir)/files.f --top xcheck_tb > $(xcheck_dir)/xcheck.log 2>&1; \
	  status=$$?; grep -E '^(CHECK|NOTE)' $(xcheck_dir)/xcheck.log; \
	  grep -q '^CHECK xcheck_unknown_control_samples' $(xcheck_dir)/xcheck.log || { echo "ERROR: no result in $(xcheck_dir)/xcheck.log"; exit 1; }; \
	  exit $$status

# CELL FLAVOURS AND HOLD BUFFERS
check-cells:
	mkdir -p $(CHECKS_DIR)
	env CHECK_DEF=$(CHECK_DEF) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_splash -threads 1 -exit scripts/check_cells.tcl \
	  > $(CHECKS_DIR)/cells.log 2>&1; \
	  status=$$?; grep -E '^(CHECK|NOTE)|Error' $(CHECKS_DIR)/cells.log; exit $$status

# CLOCK TREE
# One session for each mode and corner, side by side, then the skew schedule
# from the func sessions and the cells log.
clocks_dir := $(CHECKS_DIR)/clocks
check-clocks: check-cells
	rm -rf $(clocks_dir)
	mkdir -p $(clocks_dir)
	status=0; pids=""; \
	for run in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  spef=$$([ $$corner = SS ] && echo "$(CHECK_SPEF_SS)" || echo "$(CHECK_SPEF_FF)"); \
	  env CHECK_DEF=$(CHECK_DEF) CLOCK_SPEF=$$spef CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	    CLOCK_SDC=$(check_mode_sdc) CLOCK_OUT=$(clocks_dir) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_splash -threads 1 -exit scripts/check_clocks.tcl > $(clocks_dir)/$${mode}_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for run in func_SS func_FF shift_SS shift_FF; do \
	  grep -q '^CHECK' $(clocks_dir)/$$run.log || { echo "ERROR: no result in $(clocks_dir)/$$run.log"; status=1; }; \
	  grep -E '^CHECK|Error' $(clocks_dir)/$$run.log; \
	done; \
	env CLOCK_STEP=schedule CLOCK_OUT=$(clocks_dir) CELLS_LOG=$(CHECKS_DIR)/cells.log \
	  tclsh scripts/check_clocks.tcl || status=1; \
	exit $$status

# SCAN CHAINS
# The chains are traced in the final netlist first, and the trace gives the
# shift run each chain's length and polarity.
scan_dir := $(CHECKS_DIR)/scan
check-scan: $(check_models)
	mkdir -p $(scan_dir)
	$(PYTHON) scripts/check_scan.py --netlist $(CHECK_NETLIST_FINAL) --liberty $(check_libs) \
	  --plusargs $(scan_dir)/chains.f > $(scan_dir)/trace.log 2>&1; \
	  status=$$?; cat $(scan_dir)/trace.log; exit $$status
	printf '%s\n' $(CHECK_NETLIST_FINAL) $(check_models) tb/fakeregfile_128x64.sv tb/scan_tb.sv > $(scan_dir)/files.f
	$(check_sim) -nospecify -f $(scan_dir)/files.f -f $(scan_dir)/chains.f --top scan_tb > $(scan_dir)/shift.log 2>&1; \
	  status=$$?; grep -E '^(CHECK|NOTE)' $(scan_dir)/shift.log; \
	  test $$(grep -c '^CHECK scan_shift' $(scan_dir)/shift.log) -eq 16 || { echo "ERROR: no result in $(scan_dir)/shift.log"; exit 1; }; \
	  exit $$status

# FAILING RUNS
# Each check on the small inputs in tests/cases: the good ones must pass and
# the bad ones must fail.
cases_dir := $(CHECKS_DIR)/cases
check_openroad = FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_splash -threads 1 -exit
case_clocks = CHECK_NETLIST=tests/cases/$(1).v CLOCK_MODE=func CLOCK_CORNER=$(2) CLOCK_SDC=tests/cases/clocks.sdc \
  CLOCK_OUT=$(cases_dir)/$(1)
# An expected failure counts only with a failing figure in the log, not a crash.
expect = if $(2) > $(cases_dir)/$(1).log 2>&1; then result=pass; else result=fail; fi; \
  if [ $$result = fail ] && ! grep -q '^CHECK .* FAIL$$' $(cases_dir)/$(1).log; then result=crash; fi; \
  echo "$(1): $$result, expected $(3)"; test $$result = $(3) || failed=1
check-cases: $(check_models)
	rm -rf $(cases_dir)
	mkdir -p $(cases_dir)
	printf '%s\n' tests/cases/xcheck_unreset.sv tb/xcheck_tb.sv > $(cases_dir)/xcheck_unreset.f
	for design in scan_good scan_shift_broken; do \
	  printf '%s\n' tests/cases/$$design.v $(check_models) tb/scan_tb.sv > $(cases_dir)/$$design.f; \
	done
	@failed=0; \
	$(call expect,xcheck_unreset,$(check_sim) -f $(cases_dir)/xcheck_unreset.f --top xcheck_tb,fail); \
	$(call expect,cells_good,env CHECK_NETLIST=tests/cases/clocks_good.v $(check_openroad) scripts/check_cells.tcl,pass); \
	$(call expect,cells_bad,env CHECK_NETLIST=tests/cases/cells_bad.v $(check_openroad) scripts/check_cells.tcl,fail); \
	$(call expect,cells_bad_count,env CHECK_NETLIST=tests/cases/cells_bad.v CHECK_HOLD_COUNT=1 $(check_openroad) scripts/check_cells.tcl,fail); \
	grep -q '^CHECK hold_buffer_count 2 1 FAIL$$' $(cases_dir)/cells_bad_count.log || { echo "cells_bad_count: no failing count"; failed=1; }; \
	for corner in SS FF; do \
	  $(call expect,clocks_good_$$corner,env $(call case_clocks,clocks_good,$$corner) $(check_openroad) scripts/check_clocks.tcl,pass); \
	  $(call expect,clocks_bad_$$corner,env $(call case_clocks,clocks_bad,$$corner) $(check_openroad) scripts/check_clocks.tcl,fail); \
	  $(call expect,clocks_schedule_$$corner,env $(call case_clocks,clocks_schedule,$$corner) $(check_openroad) scripts/check_clocks.tcl,pass); \
	done; \
	$(call expect,clocks_schedule_cells,env CHECK_NETLIST=tests/cases/clocks_schedule.v $(check_openroad) scripts/check_cells.tcl,pass); \
	$(call expect,clocks_schedule,env CLOCK_STEP=schedule CLOCK_OUT=$(cases_dir)/clocks_schedule \
	  CELLS_LOG=$(cases_dir)/clocks_schedule_cells.log tclsh scripts/check_clocks.tcl,pass); \
	mkdir -p $(cases_dir)/clocks_schedule_short; \
	for corner in SS FF; do \
	  awk -f tests/cases/clocks_schedule_short.awk $(cases_dir)/clocks_schedule/func_$$corner.sinks.tsv \
	    > $(cases_dir)/clocks_schedule_short/func_$$corner.sinks.tsv; \
	done; \
	$(call expect,clocks_schedule_short,env CLOCK_STEP=schedule CLOCK_OUT=$(cases_dir)/clocks_schedule_short \
	  CELLS_LOG=$(cases_dir)/clocks_schedule_cells.log tclsh scripts/check_clocks.tcl,fail); \
	for design in scan_good scan_broken scan_shift_broken; do \
	  outcome=$$([ $$design = scan_broken ] && echo fail || echo pass); \
	  $(call expect,$${design}_trace,$(PYTHON) scripts/check_scan.py --netlist tests/cases/$$design.v \
	    --liberty $(check_libs) --plusargs $(cases_dir)/$$design.args,$$outcome); \
	done; \
	$(call expect,scan_good_shift,$(check_sim) -nospecify -f $(cases_dir)/scan_good.f -f $(cases_dir)/scan_good.args \
	  --top scan_tb,pass); \
	$(call expect,scan_shift_broken_shift,$(check_sim) -nospecify -f $(cases_dir)/scan_shift_broken.f \
	  -f $(cases_dir)/scan_shift_broken.args --top scan_tb,fail); \
	test $$failed = 0

# SPARE CELLS
# The report lists every spare of the layout with its nearest clock leaves; the
# check holds the layout to the placement's plan of record.
# USED_SPARES names a list of the spares that a fix takes into the function,
# one instance a line. The spare-cell, scan and clock checks all read it from
# the environment, and hold a listed spare to the rules of a functional cell.
# Empty, the default, means that no spare is used.
USED_SPARES ?=
export USED_SPARES
# The small cases give their own list, whatever the command line gives.
check-cases check-cases-spares check-spares-case: override USED_SPARES :=
SPARES_PLAN ?= $(LAYOUT_DIR)/reports/spares_planned.tsv
SPARE_DOC ?= doc/spare_cells_1.3.txt
spares_dir := $(CHECKS_DIR)/spares
spare_cases_dir := $(spares_dir)/cases
check_lefs := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
check_spares = $(PYTHON) scripts/check_spares.py --plan $(SPARES_PLAN) --lef $(check_lefs) --def

.PHONY: spare-report spare-report-doc check-spares check-spares-case check-cases-spares

spare-report:
	mkdir -p $(spares_dir)
	env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RESULTS_DIR=$(spares_dir) REPORTS_DIR=$(spares_dir) SPARE_DEF=$(CHECK_DEF) \
	  SPARE_REPORT=$(spares_dir)/report.txt $(OPENROAD) -no_splash -threads 1 -exit scripts/spare_report.tcl \
	  > $(spares_dir)/report.log 2>&1; \
	  status=$$?; grep -E '^(NOTE|CHECK)|Error' $(spares_dir)/report.log; \
	  test -s $(spares_dir)/report.txt || { echo "ERROR: no report in $(spares_dir)/report.txt"; status=1; }; \
	  exit $$status

# The report of the release 1.3 layout is kept in doc/ as a generated file.
spare-report-doc:
	@test -n "$(RUN)" || { echo "ERROR: name the run that made the layout, e.g. make spare-report-doc RUN=16"; exit 1; }
	@test -s $(spares_dir)/report.txt || { echo "ERROR: no report in $(spares_dir)/report.txt; run make spare-report"; exit 1; }
	{ echo "Generated by scripts/spare_report.tcl (make spare-report) in run $(RUN) at commit $(or $(COMMIT),$$(git rev-parse --short HEAD)), copied by make spare-report-doc; do not edit."; \
	  cat $(spares_dir)/report.txt; } > $(SPARE_DOC)

check-spares:
	mkdir -p $(spares_dir)
	$(check_spares) $(CHECK_DEF) > $(spares_dir)/check.log 2>&1; \
	  status=$$?; cat $(spares_dir)/check.log; \
	  grep -q '^CHECK spare_pins_on_scan_nets' $(spares_dir)/check.log || { echo "ERROR: no result in $(spares_dir)/check.log"; exit 1; }; \
	  exit $$status

# Copies of the layout: one without a planned spare and one with a spare
# output on a signal net must both fail with the figure that they break. With
# that spare listed as used, the connected output passes, and the same copy
# with the spare moved by one site fails on its place. A list that names a
# spare outside the plan fails on the layout itself.
spare_case = if env USED_SPARES=$(4) $(check_spares) $(spare_cases_dir)/$(2).def > $(spare_cases_dir)/$(1).log 2>&1; \
  then result=pass; else result=fail; fi; \
  if [ $(5) = fail ]; then grep -q '^CHECK $(3) 1 0 FAIL$$' $(spare_cases_dir)/$(1).log || result=crash; \
  else grep -q '^CHECK $(3) 0 0 PASS$$' $(spare_cases_dir)/$(1).log || result=crash; fi; \
  echo "$(1): $$result, expected $(5)"; test $$result = $(5) || failed=1
check-spares-case:
	rm -rf $(spare_cases_dir)
	mkdir -p $(spare_cases_dir)
	spare=$$(awk -F '\t' '$$2 ~ /^NAND2x1_/ {print $$1; exit}' $(SPARES_PLAN)); \
	test -n "$$spare" || { echo "ERROR: no NAND2x1 spare in $(SPARES_PLAN)"; exit 1; }; \
	awk -v spare=$$spare '$$1 == "-" && $$2 == spare {next} index($$0, spare) {gsub("[(] " spare " [A-Za-z0-9]+ [)] ?", "")} {print}' \
	  $(CHECK_DEF) > $(spare_cases_dir)/spare_removed.def; \
	awk -v spare=$$spare '/^NETS / {nets = 1} nets && !done && $$1 == "-" && $$2 !~ /^spare_/ {sub(/- [^ ]+/, "& ( " spare " Y )"); done = 1} {print}' \
	  $(CHECK_DEF) > $(spare_cases_dir)/spare_output_connected.def; \
	printf '# %s\n%s\n' "the gate whose output is connected" $$spare > $(spare_cases_dir)/used.txt; \
	printf '%s\n' $$spare spare_c99_r99_nand2x1_0 > $(spare_cases_dir)/used_unplanned.txt; \
	ln -sf $(abspath $(CHECK_DEF)) $(spare_cases_dir)/layout.def; \
	awk -v spare=$$spare '$$1 == "-" && $$2 == spare {for (i = 1; i < NF; i++) if ($$i == "(") {$$(i + 1) += 54; break}} {print}' \
	  $(spare_cases_dir)/spare_output_connected.def > $(spare_cases_dir)/spare_used_moved.def
	@failed=0; \
	$(call spare_case,spare_removed,spare_removed,spare_cells_missing,,fail); \
	$(call spare_case,spare_output_connected,spare_output_connected,spare_outputs_connected,,fail); \
	$(call spare_case,spare_used_connected,spare_output_connected,spare_outputs_connected,$(spare_cases_dir)/used.txt,pass); \
	$(call spare_case,spare_used_moved,spare_used_moved,spare_cells_moved,$(spare_cases_dir)/used.txt,fail); \
	$(call spare_case,spare_used_unplanned,layout,spare_used_not_planned,$(spare_cases_dir)/used_unplanned.txt,fail); \
	test $$failed = 0

# Spare flops in the small netlists: tied off they pass, and on a chain or
# clocked they fail. Listed as used, a spare flop must be on a chain and
# clocked, as any other scan flop.
used_case := tests/cases/spares_used.txt
check-cases-spares: $(check_models)
	mkdir -p $(cases_dir)
	printf '%s\n' tests/cases/scan_spare_used.v $(check_models) tb/scan_tb.sv > $(cases_dir)/scan_spare_used.f
	@failed=0; \
	$(call expect,scan_spares_trace,$(PYTHON) scripts/check_scan.py --netlist tests/cases/scan_spares.v \
	  --liberty $(check_libs) --plusargs $(cases_dir)/scan_spares.args,pass); \
	grep -q '^NOTE 2 spare flops' $(cases_dir)/scan_spares_trace.log || { echo "scan_spares_trace: no spare flops listed"; failed=1; }; \
	$(call expect,scan_spare_on_chain_trace,$(PYTHON) scripts/check_scan.py --netlist tests/cases/scan_spare_on_chain.v \
	  --liberty $(check_libs) --plusargs $(cases_dir)/scan_spare_on_chain.args,fail); \
	grep -q '^CHECK scan_spare_flops_on_chain 1 0 FAIL$$' $(cases_dir)/scan_spare_on_chain_trace.log || { echo "scan_spare_on_chain_trace: no failing spare figure"; failed=1; }; \
	$(call expect,cells_spares,env CHECK_NETLIST=tests/cases/clocks_spares.v $(check_openroad) scripts/check_cells.tcl,pass); \
	grep -q '^NOTE 11 standard cells' $(cases_dir)/cells_spares.log && grep -q '^NOTE 3 spare cells' $(cases_dir)/cells_spares.log \
	  || { echo "cells_spares: spare cells not counted apart"; failed=1; }; \
	for corner in SS FF; do \
	  $(call expect,clocks_spares_$$corner,env $(call case_clocks,clocks_spares,$$corner) $(check_openroad) scripts/check_clocks.tcl,pass); \
	  grep -q '^NOTE 1 spare flops are left out' $(cases_dir)/clocks_spares_$$corner.log \
	    || { echo "clocks_spares_$$corner: spare flops not counted apart"; failed=1; }; \
	  $(call expect,clocks_spare_clocked_$$corner,env $(call case_clocks,clocks_spare_clocked,$$corner) $(check_openroad) scripts/check_clocks.tcl,fail); \
	  $(call expect,clocks_spare_used_$$corner,env USED_SPARES=$(used_case) $(call case_clocks,clocks_spare_clocked,$$corner) \
	    $(check_openroad) scripts/check_clocks.tcl,pass); \
	  grep -q '^NOTE 1 used spare flops are counted as sinks' $(cases_dir)/clocks_spare_used_$$corner.log \
	    || { echo "clocks_spare_used_$$corner: used spare flop not counted as a sink"; failed=1; }; \
	  $(call expect,clocks_spare_used_unclocked_$$corner,env USED_SPARES=$(used_case) \
	    $(call case_clocks,clocks_spare_used_unclocked,$$corner) $(check_openroad) scripts/check_clocks.tcl,fail); \
	  grep -q "^CHECK unclocked_sinks_func_$${corner} 1 0 FAIL$$" $(cases_dir)/clocks_spare_used_unclocked_$$corner.log \
	    || { echo "clocks_spare_used_unclocked_$$corner: no failing unclocked count"; failed=1; }; \
	done; \
	$(call expect,scan_spare_used_trace,env USED_SPARES=$(used_case) $(PYTHON) scripts/check_scan.py \
	  --netlist tests/cases/scan_spare_used.v --liberty $(check_libs) --plusargs $(cases_dir)/scan_spare_used.args,pass); \
	grep -q '^NOTE used spare flop spare_c0_r0_sdfhx1_0 is on chain 1$$' $(cases_dir)/scan_spare_used_trace.log \
	  || { echo "scan_spare_used_trace: used spare flop not found on chain 1"; failed=1; }; \
	$(call expect,scan_spare_used_shift,$(check_sim) -nospecify -f $(cases_dir)/scan_spare_used.f \
	  -f $(cases_dir)/scan_spare_used.args --top scan_tb,pass); \
	$(call expect,scan_spare_used_off_chain_trace,env USED_SPARES=$(used_case) $(PYTHON) scripts/check_scan.py \
	  --netlist tests/cases/scan_spare_used_off_chain.v --liberty $(check_libs) \
	  --plusargs $(cases_dir)/scan_spare_used_off_chain.args,fail); \
	grep -q '^CHECK scan_flops_off_chain 1 0 FAIL$$' $(cases_dir)/scan_spare_used_off_chain_trace.log \
	  || { echo "scan_spare_used_off_chain_trace: no failing off-chain count"; failed=1; }; \
	test $$failed = 0
