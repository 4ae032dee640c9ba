# TOOLS
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

# DESIGN
DESIGN_JSON ?= design.json
design_field = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN_JSON) $(1))
TOP := $(call design_field,top)
RTL_FILES := $(call design_field,files)
FUNC_SDC ?= constraints/aplite_hse_func.sdc

# The lane count is the design file's HSE_RECORD_LANES define, as the sign-off
# command compiles the RTL, or else the default that the top file defines.
# RECORD_LANES=2 on the command line makes a trial build.
TOP_FILE := $(filter %/$(TOP).sv,$(RTL_FILES))
DESIGN_LANES := $(shell $(PYTHON) -c 'import json, sys; print((json.load(open(sys.argv[1])).get("defines") or {}).get("HSE_RECORD_LANES", ""))' $(DESIGN_JSON))
# Releases before 2.0 set the default as the parameter's own.
TOP_LANES := $(or $(DESIGN_LANES),$(if $(wildcard $(TOP_FILE)),$(shell sed -n -e 's/^`define HSE_RECORD_LANES \([0-9]*\)$$/\1/p' \
  -e 's/^ *parameter int RECORD_LANES = \([0-9]*\)$$/\1/p' $(TOP_FILE))))
RECORD_LANES ?= $(TOP_LANES)

# LIBRARIES
# Slow corner, LVT and SLVT, and the table macro's typical view last, since the first file sets the units.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CELL_GROUPS := SEQ INVBUF SIMPLE AO OA
SS_LIBS := $(foreach vt,LVT SLVT,$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIB := $(LIB_DIR)/fakeregfile_128x64.lib
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# CELL CHOICE
# DFFHQx4 has no scan twin, and scan flops, latches and clock gates come only from the RTL or the scan swap.
# The weak xp and x1p cells are barred as in the platform's own flow.
SYNTH_DONT_USE ?= DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG* *xp*_ASAP7* *x1p*_ASAP7*
SLVT_PRICE ?= 0.04
SYNTH_THREADS ?= 6

# SYNTHESIS
SYNTH_DIR ?= build/synth

.PHONY: synth eqcheck equivalence

synth: $(SYNTH_DIR)/$(TOP).v

# The netlist depends on a stamp of each input, as the layout stages do, so a
# touched file or a fresh checkout does not synthesize again.
synth_stamp = $(foreach file,$(1),$(SYNTH_DIR)/stamps/$(subst /,__,$(file)).md5)
SYNTH_STAMPS = $(call synth_stamp,$(RTL_FILES) $(FUNC_SDC) $(DESIGN_JSON) tools/synth.tcl tools/synth.mk)
$(SYNTH_DIR)/stamps/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(subst __,/,$*) | cmp -s - $@ || md5sum $(subst __,/,$*) > $@

$(SYNTH_DIR)/record_lanes: FORCE
	@test -n "$(TOP_LANES)" || { echo "ERROR: no HSE_RECORD_LANES in $(DESIGN_JSON) and no default in $(or $(TOP_FILE),the design's top file)"; exit 1; }
	@mkdir -p $(@D)
	@echo $(RECORD_LANES) | cmp -s - $@ || echo $(RECORD_LANES) > $@

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_STAMPS) $(SYNTH_DIR)/record_lanes
	@test $(words $(SS_LIBS)) -eq 10 || { echo "ERROR: expected 10 slow-corner libraries in $(LIB_DIR), found $(words $(SS_LIBS))"; exit 1; }
	rm -f $@
	set -o pipefail; { time env \
	  TOP=$(TOP) RTL_FILES="$(RTL_FILES)" RECORD_LANES=$(RECORD_LANES) SDC=$(FUNC_SDC) \
	  SYNTH_LIBS="$(SS_LIBS) $(MACRO_LIB)" SYNTH_LEFS="$(SYNTH_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SLVT_PRICE=$(SLVT_PRICE) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DIR=$(SYNTH_DIR) \
	  $(GATESYN) tools/synth.tcl ; } 2>&1 | tee $(SYNTH_DIR)/synth.log
	cp $(FUNC_SDC) $(SYNTH_DIR)/$(TOP).sdc
	cat $(SYNTH_DIR)/cells.rpt

# EQUIVALENCE
# The RTL is proved against the synthesized netlist, and that netlist register by register against a later
# one, which is far quicker than a second proof from the RTL. The checker refuses paths through links and
# inputs in its own folder, so each job runs in its real folder with the inputs one level down.
EQ_DIR ?= build/eqcheck
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
NETLIST ?= $(firstword $(wildcard build/layout/placed.v) $(SYNTH_NETLIST))
EQ_LANES = $(or $(file <$(SYNTH_DIR)/record_lanes),$(RECORD_LANES))
EQ_THREADS ?= 6
EQ_WALL_S ?= 1800
comma := ,
empty :=
space := $(empty) $(empty)

# The chains are stitched after placement, so the scan outputs are taken off both sides and scan_en is held low.
without_scan_out = perl -0pe 's/\bscan_out\s*,\s*//; s/,\s*scan_out\s*\)/)/; s/\boutput\s*(\[15:0\])?\s*scan_out\s*;/wire $$1 scan_out;/' \
  $(1) > $(2) && ! grep -Eq '^\s*output\b.*\bscan_out\b' $(2)
EQ_KEYS := "verilog_design1_top: '$(TOP)'" "verilog_design2_top: '$(TOP)'" \
  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SS_LIBS) $(MACRO_LIB)))]" \
  "clock: ['clk_core', 'hclk', 'scan_clk']" "control_rule: off" "constants: {scan_en: 0}" \
  "report_json: 'report.json'" "log_file: 'eqcheck.log'" "threads: $(EQ_THREADS)" "budget_wall_s: $(EQ_WALL_S)"

equivalence: eqcheck

eqcheck:
	@test -f $(NETLIST) || { echo "ERROR: no netlist $(NETLIST); run make synth first"; exit 1; }
	@test -d $(SYNTH_DIR)/stages || { echo "ERROR: no synthesis stages in $(SYNTH_DIR)/stages"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/rtl/in $(EQ_DIR)/netlist/in
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(SS_LIBS) $(MACRO_LIB),--lib $(lib)) -G RECORD_LANES=$(EQ_LANES) \
	  --remove-port scan_out --findings $(EQ_DIR)/rtl/in/ref.found -o $(EQ_DIR)/rtl/in/ref.v $(RTL_FILES)
	$(call without_scan_out,$(SYNTH_NETLIST),$(EQ_DIR)/rtl/in/net.v)
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/rtl/in/stages
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" $(EQ_KEYS) \
	  "mode: replace" "coarse_cells: true" "reset: {rst_core_n: 0, hresetn: 0}" "reset_cycles: 16" \
	  "golden_x: dont_care" "hints: ['in/stages']" > $(EQ_DIR)/rtl/job.yaml
	cd "$$(realpath $(EQ_DIR)/rtl)" && $(EQCHECK) --config job.yaml
	if cmp -s $(NETLIST) $(SYNTH_NETLIST); then echo "$(NETLIST) is the synthesized netlist"; else \
	  $(call without_scan_out,$(SYNTH_NETLIST),$(EQ_DIR)/netlist/in/synth.v) && \
	  $(call without_scan_out,$(NETLIST),$(EQ_DIR)/netlist/in/net.v) && \
	  printf '%s\n' "input_paths: ['in/synth.v', 'in/net.v']" $(EQ_KEYS) > $(EQ_DIR)/netlist/job.yaml && \
	  cd "$$(realpath $(EQ_DIR)/netlist)" && $(EQCHECK) --config job.yaml; fi

FORCE:
