# TOOLS
LAYPNR ?= laypnr
OPENROAD ?= openroad
SIGNOFF ?= signoff
FLOW_HOME ?= /opt/orfs/flow

# INPUTS
SYNTH_DIR ?= build/synth
TOP ?= aplite_hse
FUNC_SDC ?= constraints/aplite_hse_func.sdc
CONFIG ?= signoff/aplite_hse.toml
LAYOUT_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
LAYOUT_SDC ?= $(FUNC_SDC)

# RUN
# Each stage is its own session that starts from the last stage's database.
# The router reads and writes only its own .odb, so every stage also leaves a
# DEF for the open tools and the sign-off command.
LAYOUT_DIR ?= build/layout
LAYOUT_THREADS ?= $(or $(THREADS),8)
LAYOUT_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RESULTS_DIR=$(LAYOUT_DIR) REPORTS_DIR=$(LAYOUT_DIR)/reports \
  SYNTH_NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC)
layout_stage = mkdir -p $(LAYOUT_DIR)/reports && env $(LAYOUT_ENV) $(LAYPNR) -no_splash -threads $(LAYOUT_THREADS) \
  -log $(LAYOUT_DIR)/$(1).log -exit flow/$(2).tcl > /dev/null || { tail -20 $(LAYOUT_DIR)/$(1).log; rm -f $(LAYOUT_DIR)/$(1).odb; exit 1; }

.PHONY: floorplan place picture early check-floorplan

floorplan: $(LAYOUT_DIR)/3_scan.odb

place: $(LAYOUT_DIR)/4_place.odb

picture: $(LAYOUT_DIR)/$(TOP).png

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_NETLIST) flow/settings.tcl flow/floorplan.tcl
	$(call layout_stage,1_floorplan,floorplan)
	grep -E '^(bank|core|cells) |^Warning' $(LAYOUT_DIR)/1_floorplan.log

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/1_floorplan.odb flow/settings.tcl flow/pdn.tcl
	$(call layout_stage,2_pdn,pdn)

$(LAYOUT_DIR)/3_scan.odb: $(LAYOUT_DIR)/2_pdn.odb flow/settings.tcl flow/scan_swap.tcl
	$(call layout_stage,3_scan,scan_swap)

$(LAYOUT_DIR)/4_place.odb: $(LAYOUT_DIR)/3_scan.odb $(LAYOUT_SDC) flow/settings.tcl flow/place.tcl
	$(call layout_stage,4_place,place)
	head -4 $(LAYOUT_DIR)/reports/4_place.rpt

$(LAYOUT_DIR)/$(TOP).png: $(LAYOUT_DIR)/4_place.odb flow/picture.tcl
	env $(LAYOUT_ENV) PICTURE_DEF=$(LAYOUT_DIR)/4_place.def PICTURE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	test -s $@

# CHECKS
check-floorplan: $(LAYOUT_DIR)/4_place.odb
	env $(LAYOUT_ENV) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

early: $(LAYOUT_DIR)/4_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(LAYOUT_DIR)/4_place.def
