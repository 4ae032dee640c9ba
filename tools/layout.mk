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
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
# A derivative level's own settings file, read after flow/settings.tcl.
LEVEL_SETTINGS ?=

# RUN
# Each stage is its own session that starts from the last stage's database.
# The router reads and writes only its own .odb, so every stage also leaves a
# DEF for the open tools and the sign-off command.
LAYOUT_DIR ?= build/layout
LAYOUT_THREADS ?= $(or $(THREADS),8)
# SPARES=0 builds without spare cells, as release 1.1 was built.
SPARES ?= 1
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(LAYOUT_DIR) REPORTS_DIR=$(LAYOUT_DIR)/reports \
  SYNTH_NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) FINISH_DB=$(LAYOUT_DIR)/$(FINISH_FROM).odb \
  ECO_SPEF=$(LAYOUT_DIR)/7_route.spef FIX_SPEF=$(LAYOUT_DIR)/8_eco.spef FINAL_SPEF=$(LAYOUT_DIR)/$(FINISH_FROM).spef HOLD_ROUND_SPEF=$(LAYOUT_DIR)/9_fix.spef LAYOUT_HOOKS=$(LAYOUT_HOOKS) SPARES=$(SPARES) LEVEL_SETTINGS=$(LEVEL_SETTINGS)
layout_stage = mkdir -p $(LAYOUT_DIR)/reports && env $(LAYOUT_ENV) $(STAGE_ENV) $(LAYPNR) -no_splash -threads $(LAYOUT_THREADS) \
  -log $(LAYOUT_DIR)/$(1).log -exit flow/$(2).tcl > /dev/null || { tail -20 $(LAYOUT_DIR)/$(1).log; rm -f $(LAYOUT_DIR)/$(1).odb; exit 1; }

.PHONY: floorplan place stitch cts route eco finish gds picture spare-picture early check-floorplan hold-correlation loop-paths

# CONTENT STAMPS
# A stage depends on a stamp of each script and constraint file, rewritten only
# when the file's content changes, so a fresh checkout or a touched file redoes
# nothing. The stamp's name is the file's path with / as __.
stamp = $(foreach file,$(1),$(LAYOUT_DIR)/stamps/$(subst /,__,$(file)).md5)
$(LAYOUT_DIR)/stamps/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(subst __,/,$*) | cmp -s - $@ || md5sum $(subst __,/,$*) > $@

# The netlist is judged by content too, once synthesis has brought it up to date.
$(call stamp,$(LAYOUT_NETLIST)): | $(LAYOUT_NETLIST)

# VARIABLE STAMPS
# The settings that reach a stage by make variable or environment go into a
# stamp of NAME=value lines, one for each stage and one that the extractions
# share. Paths inside the layout folder are left out, since the stamps live
# there and those files are prerequisites. Every stage reads SPARES through
# settings.tcl, and results repeat exactly only at one thread count.
# LEVEL_SETTINGS joins only where it is set, so the one-lane stamps stand.
router_vars := LAYPNR LAYOUT_THREADS FLOW_HOME PLATFORM_DIR LAYOUT_HOOKS SPARES $(if $(LEVEL_SETTINGS),LEVEL_SETTINGS)
stage_vars.1_floorplan := $(router_vars) LAYOUT_NETLIST
stage_vars.2_pdn := $(router_vars)
stage_vars.3_scan := $(router_vars)
stage_vars.4_place := $(router_vars) LAYOUT_SDC
stage_vars.5_stitch := $(router_vars) LAYOUT_SDC
stage_vars.6_cts := $(router_vars) LAYOUT_SDC SHIFT_SDC
stage_vars.7_route := $(router_vars) LAYOUT_SDC SHIFT_SDC
stage_vars.extract := OPENROAD LAYOUT_THREADS FLOW_HOME PLATFORM_DIR LAYOUT_HOOKS SPARES $(if $(LEVEL_SETTINGS),LEVEL_SETTINGS)
stage_vars.8_eco := $(router_vars) LAYOUT_SDC SHIFT_SDC
stage_vars.9_fix := $(router_vars) LAYOUT_SDC SHIFT_SDC
stage_vars.9_hold := $(router_vars) LAYOUT_SDC SHIFT_SDC
stage_vars.final := $(router_vars) LAYOUT_SDC SHIFT_SDC FINISH_FROM
stage_vars.gds := KLAYOUT FLOW_HOME PLATFORM_DIR

vars_stamp = $(LAYOUT_DIR)/stamps/$(1).vars
vars_lines = $(foreach name,$(stage_vars.$(1)),'$(name)=$($(name))')
$(LAYOUT_DIR)/stamps/%.vars: FORCE
	@test -n "$(stage_vars.$*)" || { echo "ERROR: no variables listed for the stamp $@"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $(call vars_lines,$*) | cmp -s - $@ || printf '%s\n' $(call vars_lines,$*) > $@

# PDK STAMP
# One stamp holds the checksums of every kit file in the folders that the
# stages read from, about 130 MB, taken once per make run rather than once per
# stage. A touched kit file changes nothing, an edited one reruns the layout.
PDK_FILES = $(sort $(wildcard $(addprefix $(PLATFORM_DIR)/,lef/*.lef lib/NLDM/*.lib* gds/*.gds KLayout/*.ly?)) \
  $(addprefix $(PLATFORM_DIR)/,setRC.tcl rcx_patterns.rules openRoad/make_tracks.tcl))
pdk_stamp = $(LAYOUT_DIR)/stamps/pdk.md5sums
$(pdk_stamp): FORCE
	@mkdir -p $(@D)
	@md5sum $(PDK_FILES) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each stage reads its own scripts and constraints, settings.tcl and the
# hooks that it sources, its variables and the PDK.
stage_inputs = $(call stamp,flow/settings.tcl $(LEVEL_SETTINGS) $(LAYOUT_HOOKS) $(2)) $(call vars_stamp,$(1)) $(pdk_stamp)

floorplan: $(LAYOUT_DIR)/3_scan.odb

place: $(LAYOUT_DIR)/4_place.odb

stitch: $(LAYOUT_DIR)/5_stitch.odb

cts: $(LAYOUT_DIR)/6_cts.odb

route: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.gds

eco: $(LAYOUT_DIR)/8_eco.odb

finish: $(LAYOUT_DIR)/final.odb

gds: $(LAYOUT_DIR)/final.gds

picture: $(LAYOUT_DIR)/$(TOP).png

$(LAYOUT_DIR)/1_floorplan.odb: $(call stage_inputs,1_floorplan,flow/floorplan.tcl $(LAYOUT_NETLIST))
	$(call layout_stage,1_floorplan,floorplan)
	grep -E '^(bank|core|cells) |^Warning' $(LAYOUT_DIR)/1_floorplan.log

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/1_floorplan.odb $(call stage_inputs,2_pdn,flow/pdn.tcl flow/one_sided.tcl)
	$(call layout_stage,2_pdn,pdn)

$(LAYOUT_DIR)/3_scan.odb: $(LAYOUT_DIR)/2_pdn.odb $(call stage_inputs,3_scan,flow/scan_swap.tcl)
	$(call layout_stage,3_scan,scan_swap)

$(LAYOUT_DIR)/4_place.odb: $(LAYOUT_DIR)/3_scan.odb $(call stage_inputs,4_place,$(LAYOUT_SDC) flow/place.tcl)
	$(call layout_stage,4_place,place)
	head -4 $(LAYOUT_DIR)/reports/4_place.rpt

$(LAYOUT_DIR)/5_stitch.odb: $(LAYOUT_DIR)/4_place.odb $(call stage_inputs,5_stitch,$(LAYOUT_SDC) flow/scan_stitch.tcl)
	$(call layout_stage,5_stitch,scan_stitch)
	grep -E '^chain|^scan_en' $(LAYOUT_DIR)/5_stitch.log

$(LAYOUT_DIR)/6_cts.odb: $(LAYOUT_DIR)/5_stitch.odb $(call stage_inputs,6_cts,$(LAYOUT_SDC) $(SHIFT_SDC) flow/cts.tcl flow/scan_order.tcl flow/hold_branches.tcl)
	$(call layout_stage,6_cts,cts)
	sed -n '/^after repair/,/^hold cells/p' $(LAYOUT_DIR)/reports/6_cts.rpt

$(LAYOUT_DIR)/7_route.odb: $(LAYOUT_DIR)/6_cts.odb $(call stage_inputs,7_route,$(LAYOUT_SDC) $(SHIFT_SDC) flow/route.tcl flow/hold_branches.tcl)
	$(call layout_stage,7_route,route)
	sed -n '/^after detailed route/,$$p' $(LAYOUT_DIR)/reports/7_route.rpt | head -12

# A trial stops after the repair on global routes, with no detailed route.
$(LAYOUT_DIR)/7_global_route.odb: private STAGE_ENV = ROUTE_STOP=global
$(LAYOUT_DIR)/7_global_route.odb: $(LAYOUT_DIR)/6_cts.odb \
    $(call stage_inputs,7_route,$(LAYOUT_SDC) $(SHIFT_SDC) flow/route.tcl flow/hold_branches.tcl scripts/path_classes.tcl)
	$(call layout_stage,7_global_route,route)
	sed -n '/^after repair on global routes/,$$p' $(LAYOUT_DIR)/reports/7_route.rpt | head -12

# The routed layout is extracted by OpenROAD, as the sign-off extracts it, and
# the ECO stage repairs hold on those parasitics. The final timing reads the
# extraction of the ECO's result.
extract_stage = env $(LAYOUT_ENV) EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) $(OPENROAD) -no_splash -threads $(LAYOUT_THREADS) \
  -exit flow/extract.tcl > $(2:.spef=_extract.log) 2>&1 || { tail -20 $(2:.spef=_extract.log); rm -f $(2); exit 1; }

$(LAYOUT_DIR)/7_route.spef: $(LAYOUT_DIR)/7_route.odb $(call stage_inputs,extract,flow/extract.tcl)
	$(call extract_stage,$(LAYOUT_DIR)/7_route.def,$@)

$(LAYOUT_DIR)/8_eco.odb: $(LAYOUT_DIR)/7_route.spef $(call stage_inputs,8_eco,$(LAYOUT_SDC) $(SHIFT_SDC) flow/eco.tcl flow/hold_branches.tcl)
	$(call layout_stage,8_eco,eco)
	cat $(LAYOUT_DIR)/reports/8_eco.rpt

$(LAYOUT_DIR)/8_eco.spef: $(LAYOUT_DIR)/8_eco.odb $(call stage_inputs,extract,flow/extract.tcl)
	$(call extract_stage,$(LAYOUT_DIR)/8_eco.def,$@)

# Release 1.3 and later take a last scripted fix on the ECO's result, which
# release 1.1 (SPARES=0) did not have.
$(LAYOUT_DIR)/9_fix.odb: $(LAYOUT_DIR)/8_eco.spef $(call stage_inputs,9_fix,$(LAYOUT_SDC) $(SHIFT_SDC) flow/fix.tcl flow/hold_branches.tcl)
	$(call layout_stage,9_fix,fix)
	cat $(LAYOUT_DIR)/reports/9_fix.rpt | grep -v '^ ' | head -24

$(LAYOUT_DIR)/9_fix.spef: $(LAYOUT_DIR)/9_fix.odb $(call stage_inputs,extract,flow/extract.tcl)
	$(call extract_stage,$(LAYOUT_DIR)/9_fix.def,$@)

# A level may take one more hold repair on the fix stage's extracted result
# (FINISH_FROM=9_hold).
$(LAYOUT_DIR)/9_hold.odb: $(LAYOUT_DIR)/9_fix.spef $(call stage_inputs,9_hold,$(LAYOUT_SDC) $(SHIFT_SDC) flow/hold_round.tcl flow/hold_branches.tcl)
	$(call layout_stage,9_hold,hold_round)
	cat $(LAYOUT_DIR)/reports/9_hold.rpt | grep -v '^ ' | head -24

$(LAYOUT_DIR)/9_hold.spef: $(LAYOUT_DIR)/9_hold.odb $(call stage_inputs,extract,flow/extract.tcl)
	$(call extract_stage,$(LAYOUT_DIR)/9_hold.def,$@)

FINISH_FROM ?= $(if $(filter 0,$(SPARES)),8_eco,9_fix)
$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/$(FINISH_FROM).odb $(LAYOUT_DIR)/$(FINISH_FROM).spef \
    $(call stage_inputs,final,$(LAYOUT_SDC) $(SHIFT_SDC) flow/finish.tcl)
	$(call layout_stage,final,finish)
	head -8 $(LAYOUT_DIR)/reports/final.rpt

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb $(call stamp,flow/gds.py) $(call vars_stamp,gds) $(pdk_stamp)
	env $(LAYOUT_ENV) $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(LAYOUT_DIR)/final.def -rd gds_file=$@ > $(LAYOUT_DIR)/gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/gds.log; rm -f $@; exit 1; }

PICTURE_DEF ?= $(if $(wildcard $(LAYOUT_DIR)/final.def),$(LAYOUT_DIR)/final.def,$(LAYOUT_DIR)/4_place.def)
$(LAYOUT_DIR)/$(TOP).png: $(PICTURE_DEF) $(call stamp,flow/picture.tcl)
	env $(LAYOUT_ENV) PICTURE_DEF=$(PICTURE_DEF) PICTURE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	test -s $@

# The signal layers side by side, each alone, without supplies or cells.
$(LAYOUT_DIR)/$(TOP)_layers.png: $(PICTURE_DEF) $(call stamp,flow/picture_layers.tcl)
	rm -rf $(LAYOUT_DIR)/layers && mkdir -p $(LAYOUT_DIR)/layers
	env $(LAYOUT_ENV) PICTURE_DEF=$(PICTURE_DEF) PICTURE_DIR=$(abspath $(LAYOUT_DIR)/layers) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash -exit flow/picture_layers.tcl > $(LAYOUT_DIR)/picture_layers.log 2>&1
	cd $(LAYOUT_DIR)/layers && montage -font DejaVu-Sans -label '%t' $$(ls M*.png | sort -V) -tile x1 -geometry +4+4 \
	  -background black -fill white $(abspath $@)
	convert $@ -resize 1200x -colors 32 PNG8:$@
	test -s $@

# The floorplan picture shows the placement without wires, each unit's
# registers in a colour of its own.
$(LAYOUT_DIR)/$(TOP)_floorplan.png: $(LAYOUT_DIR)/final.odb $(call stamp,flow/floorplan_picture.tcl)
	env $(LAYOUT_ENV) PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash -exit flow/floorplan_picture.tcl > $(LAYOUT_DIR)/floorplan_picture.log 2>&1
	test -s $@

# The spare picture shows the placement with the spare flops and the spare
# gates in two highlight colours.
spare-picture: $(LAYOUT_DIR)/$(TOP)_spares.png

$(LAYOUT_DIR)/$(TOP)_spares.png: $(LAYOUT_DIR)/final.odb $(call stamp,flow/spare_picture.tcl)
	env $(LAYOUT_ENV) PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash -exit flow/spare_picture.tcl > $(LAYOUT_DIR)/spare_picture.log 2>&1
	test -s $@

# CHECKS
check-floorplan: $(LAYOUT_DIR)/4_place.odb
	env $(LAYOUT_ENV) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

early: $(LAYOUT_DIR)/4_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(LAYOUT_DIR)/4_place.def

# LOOP PATHS
# After a sign-off run: the pass loop's setup slack at SS as sign-off times
# it, on its SS parasitics (scripts/loop_paths.tcl).
LOOP_SPEF ?= build/signoff/$(TOP)/parasitics/SS.spef
LOOP_LOG ?= build/checks/loop_paths.log
loop-paths:
	mkdir -p $(dir $(LOOP_LOG))
	env $(LAYOUT_ENV) LOOP_DB=$(LAYOUT_DIR)/final.odb LOOP_SPEF=$(LOOP_SPEF) $(LAYPNR) -no_splash \
	  -threads $(LAYOUT_THREADS) -exit scripts/loop_paths.tcl > $(LOOP_LOG) 2>&1; status=$$?; \
	  grep -E '^(LOOP|update)|Error' $(LOOP_LOG); \
	  test $$status -eq 0 && test $$(grep -c '^LOOP' $(LOOP_LOG)) -eq 5

# HOLD CORRELATION
# After a sign-off run: the flow's hold slack under each parasitic model
# against the sign-off's, endpoint by endpoint, on the final layout.
correlation_dir := build/checks/hold_correlation
hold-correlation:
	rm -rf $(correlation_dir)
	mkdir -p $(correlation_dir)
	env $(LAYOUT_ENV) CORR_DB=$(LAYOUT_DIR)/final.odb CORR_SIGNOFF_SPEF=build/signoff/$(TOP)/parasitics/FF.spef \
	  CORR_OUT=$(correlation_dir) CORR_SLACK_MAX=200 $(LAYPNR) -no_splash -threads $(LAYOUT_THREADS) \
	  -exit scripts/hold_correlation.tcl > $(correlation_dir)/tables.log 2>&1 || { tail -20 $(correlation_dir)/tables.log; exit 1; }
	grep '^NOTE' $(correlation_dir)/tables.log
	$(PYTHON) scripts/hold_correlation.py --flow-dir $(correlation_dir) --signoff-dir build/signoff/$(TOP)/timing \
	  --out $(correlation_dir)/report.txt
