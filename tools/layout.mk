# TOOLS
LAYPNR ?= laypnr
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff
FLOW_HOME ?= /opt/orfs/flow

# INPUTS
SYNTH_DIR ?= build/synth
TOP ?= aplite_hse
FUNC_SDC ?= constraints/aplite_hse_func.sdc
CONFIG ?= signoff/aplite_hse.toml
LAYOUT_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
LAYOUT_SDC ?= $(FUNC_SDC)
SHIFT_SDC ?= constraints/aplite_hse_shift.sdc

# RUN
# Each stage is its own session that starts from the last stage's database.
# The router reads and writes only its own .odb, so every stage also leaves a
# DEF for the open tools and the sign-off command.
LAYOUT_DIR ?= build/layout
LAYOUT_THREADS ?= $(or $(THREADS),8)
LAYOUT_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RESULTS_DIR=$(LAYOUT_DIR) REPORTS_DIR=$(LAYOUT_DIR)/reports \
  SYNTH_NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) FINISH_DB=$(LAYOUT_DIR)/$(FINISH_FROM).odb \
  LAYOUT_HOOKS=tools/layout_hooks.tcl
layout_stage = mkdir -p $(LAYOUT_DIR)/reports && env $(LAYOUT_ENV) $(LAYPNR) -no_splash -threads $(LAYOUT_THREADS) \
  -log $(LAYOUT_DIR)/$(1).log -exit flow/$(2).tcl > /dev/null || { tail -20 $(LAYOUT_DIR)/$(1).log; rm -f $(LAYOUT_DIR)/$(1).odb; exit 1; }

.PHONY: floorplan place stitch cts route eco finish gds picture early check-floorplan

# CONTENT STAMPS
# A stage depends on a stamp of each script and constraint file, rewritten only
# when the file's content changes, so a fresh checkout or a touched file redoes
# nothing. The stamp's name is the file's path with / as __.
stamp = $(foreach file,$(1),$(LAYOUT_DIR)/stamps/$(subst /,__,$(file)).md5)
$(LAYOUT_DIR)/stamps/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(subst __,/,$*) | cmp -s - $@ || md5sum $(subst __,/,$*) > $@

floorplan: $(LAYOUT_DIR)/3_scan.odb

place: $(LAYOUT_DIR)/4_place.odb

stitch: $(LAYOUT_DIR)/5_stitch.odb

cts: $(LAYOUT_DIR)/6_cts.odb

route: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.gds

eco: $(LAYOUT_DIR)/8_eco.odb

finish: $(LAYOUT_DIR)/final.odb

gds: $(LAYOUT_DIR)/final.gds

picture: $(LAYOUT_DIR)/$(TOP).png

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_NETLIST) $(call stamp,flow/settings.tcl flow/floorplan.tcl)
	$(call layout_stage,1_floorplan,floorplan)
	grep -E '^(bank|core|cells) |^Warning' $(LAYOUT_DIR)/1_floorplan.log

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/1_floorplan.odb $(call stamp,flow/settings.tcl flow/pdn.tcl)
	$(call layout_stage,2_pdn,pdn)

$(LAYOUT_DIR)/3_scan.odb: $(LAYOUT_DIR)/2_pdn.odb $(call stamp,flow/settings.tcl flow/scan_swap.tcl)
	$(call layout_stage,3_scan,scan_swap)

$(LAYOUT_DIR)/4_place.odb: $(LAYOUT_DIR)/3_scan.odb $(call stamp,$(LAYOUT_SDC) flow/settings.tcl flow/place.tcl)
	$(call layout_stage,4_place,place)
	head -4 $(LAYOUT_DIR)/reports/4_place.rpt

$(LAYOUT_DIR)/5_stitch.odb: $(LAYOUT_DIR)/4_place.odb $(call stamp,$(LAYOUT_SDC) flow/settings.tcl flow/scan_stitch.tcl tools/layout_hooks.tcl)
	$(call layout_stage,5_stitch,scan_stitch)
	grep -E '^chain|^scan_en' $(LAYOUT_DIR)/5_stitch.log

$(LAYOUT_DIR)/6_cts.odb: $(LAYOUT_DIR)/5_stitch.odb $(call stamp,$(LAYOUT_SDC) $(SHIFT_SDC) flow/settings.tcl flow/cts.tcl tools/layout_hooks.tcl)
	$(call layout_stage,6_cts,cts)
	sed -n '/^after repair/,/^hold cells/p' $(LAYOUT_DIR)/reports/6_cts.rpt

$(LAYOUT_DIR)/7_route.odb: $(LAYOUT_DIR)/6_cts.odb $(call stamp,$(LAYOUT_SDC) $(SHIFT_SDC) flow/settings.tcl flow/route.tcl)
	$(call layout_stage,7_route,route)
	sed -n '/^after detailed route/,$$p' $(LAYOUT_DIR)/reports/7_route.rpt | head -12

# The ECO stage repairs the routed database on extracted wires; the final
# views come from its result.
$(LAYOUT_DIR)/8_eco.odb: $(LAYOUT_DIR)/7_route.odb $(call stamp,$(LAYOUT_SDC) $(SHIFT_SDC) flow/settings.tcl flow/eco.tcl tools/layout_hooks.tcl)
	$(call layout_stage,8_eco,eco)

FINISH_FROM ?= 8_eco
$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/$(FINISH_FROM).odb $(call stamp,$(LAYOUT_SDC) $(SHIFT_SDC) flow/settings.tcl flow/finish.tcl)
	$(call layout_stage,final,finish)
	head -8 $(LAYOUT_DIR)/reports/final.rpt

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb $(call stamp,flow/gds.py)
	env $(LAYOUT_ENV) $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(LAYOUT_DIR)/final.def -rd gds_file=$@ > $(LAYOUT_DIR)/gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/gds.log; rm -f $@; exit 1; }

PICTURE_DEF ?= $(if $(wildcard $(LAYOUT_DIR)/final.def),$(LAYOUT_DIR)/final.def,$(LAYOUT_DIR)/4_place.def)
$(LAYOUT_DIR)/$(TOP).png: $(PICTURE_DEF) $(call stamp,flow/picture.tcl)
	env $(LAYOUT_ENV) PICTURE_DEF=$(PICTURE_DEF) PICTURE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	test -s $@

# The floorplan picture shows the placement without wires, each unit's
# registers in a colour of its own.
$(LAYOUT_DIR)/$(TOP)_floorplan.png: $(LAYOUT_DIR)/final.odb $(call stamp,flow/floorplan_picture.tcl)
	env $(LAYOUT_ENV) PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash -exit flow/floorplan_picture.tcl > $(LAYOUT_DIR)/floorplan_picture.log 2>&1
	test -s $@

# CHECKS
check-floorplan: $(LAYOUT_DIR)/4_place.odb
	env $(LAYOUT_ENV) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

early: $(LAYOUT_DIR)/4_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(LAYOUT_DIR)/4_place.def
