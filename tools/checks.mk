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
CHECK_THREADS ?= 4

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
	  tb/fakeregfile_128x64.sv tb/xcheck_tb.sv > $(xcheck_dir)/files.f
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
	    CLOCK_SDC=constraints/aplite_hse_$$mode.sdc CLOCK_OUT=$(clocks_dir) FLOW_HOME=$(FLOW_HOME) \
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
