# FUNCTIONAL ECO (RELEASE 1.2)
# Release 1.2 was made as an ECO on release 1.1's routed layout and later
# folded into release 1.3. Release 1.1's sources are release 1.3's (r13.mk)
# with the patches in eco/ taken out again, and its layout is built from them
# without spare cells (ECO_BASE_DIR). The patches then go onto a copy of
# release 1.1's sources, which must equal release 1.3's, the patched RTL is
# synthesized with the release's settings, and the ECO stages start from the
# rebuilt layout.
R11_DIR ?= build/r11
R11_SRC := $(R11_DIR)/src
R11_SYNTH_DIR := $(R11_DIR)/synth
R11_CHECKS_DIR := $(R11_DIR)/checks
R11_CONFIG := signoff/aplite_hse_r11.toml
R11_DESIGN_JSON := eco/design_1_1.json
R11_SIGNOFF_DIR := build/signoff/aplite_hse_r11
ECO_BASE_DIR ?= $(R11_DIR)/layout
ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_MERGE_DIR := $(ECO_DIR)/merge
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_CONFIG := signoff/aplite_hse_eco.toml
ECO_DESIGN_JSON := eco/design.json
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_SIGNOFF_DIR := build/signoff/aplite_hse_eco

.PHONY: r11-src r11-synth r11-layout r11-signoff eco-src eco-synth eco-cones eco-layout eco-picture eco-signoff eco-signoff-run \
  eco-own-checks eco-handoff eco-skew-schedule eco-hold-buffers eco-check-taps-case

# CONTENT STAMPS
eco_stamp = $(foreach file,$(1),$(ECO_DIR)/stamps/$(subst /,__,$(file)).md5)
$(ECO_DIR)/stamps/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(subst __,/,$*) | cmp -s - $@ || md5sum $(subst __,/,$*) > $@

r11_stamp = $(foreach file,$(1),$(R11_DIR)/stamps/$(subst /,__,$(file)).md5)
$(R11_DIR)/stamps/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(subst __,/,$*) | cmp -s - $@ || md5sum $(subst __,/,$*) > $@

# RELEASE 1.1 SOURCES
# The patches come out in the reverse order, and -E removes the files that
# they created, so the copy holds release 1.1's files and no others.
r11-src: $(R11_DIR)/src.applied

$(R11_DIR)/src.applied: $(R13_DIR)/src.applied $(call r11_stamp,$(ECO_PATCHES))
	rm -rf $(R11_SRC)
	mkdir -p $(R11_SRC)
	cp -r $(R13_SRC)/rtl $(R13_SRC)/tb $(R11_SRC)/
	cd $(R11_SRC) && for patch in eco/tb.patch eco/rtl.patch; do \
	  patch -R -E -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; \
	done
	touch $@

# RELEASE 1.1 LAYOUT AND SIGN-OFF
# The layout is built by this commit's flow with SPARES=0. Its configuration
# includes the committed feed points, so its grid must give the same ones.
r11_vars := DESIGN_JSON=$(R11_DESIGN_JSON) SYNTH_DIR=$(R11_SYNTH_DIR) LAYOUT_DIR=$(ECO_BASE_DIR) \
  LAYOUT_NETLIST=$(R11_SYNTH_DIR)/$(TOP).v SPARES=0

r11-synth: $(R11_DIR)/src.applied
	$(MAKE) --no-print-directory synth $(r11_vars)

r11-layout: $(R11_DIR)/src.applied
	$(MAKE) --no-print-directory route $(r11_vars)

# The ECO's own make run does not build the base, so a missing one stops it.
ifneq ($(ECO_BASE_DIR),$(LAYOUT_DIR))
$(ECO_BASE_DIR)/final.odb $(ECO_BASE_DIR)/final.def:
	@echo "ERROR: no $@; run make r11-layout first"; exit 1
endif

r11-signoff:
	tail -n +2 signoff/aplite_hse.power.toml | cmp -s - $(ECO_BASE_DIR)/reports/power_sources.toml \
	  || { echo "ERROR: the feed points of $(ECO_BASE_DIR) differ from signoff/aplite_hse.power.toml"; exit 1; }
	$(SIGNOFF) run $(R11_CONFIG) -j $(THREADS)
	$(MAKE) checks DESIGN_JSON=$(R11_DESIGN_JSON) CHECKS_DIR=$(R11_CHECKS_DIR) CHECK_DEF=$(ECO_BASE_DIR)/final.def \
	  CHECK_NETLIST_FINAL=$(ECO_BASE_DIR)/final.v XCHECK_NETLIST=$(ECO_BASE_DIR)/final.v XCHECK_TB=$(R11_SRC)/tb/xcheck_tb.sv \
	  CHECK_SPEF_SS=$(R11_SIGNOFF_DIR)/parasitics/SS.spef CHECK_SPEF_FF=$(R11_SIGNOFF_DIR)/parasitics/FF.spef

# PATCHED SOURCES
# Release 1.2 was folded into release 1.3 unchanged, so the patched copy must
# equal release 1.3's sources.
eco-src: $(ECO_DIR)/src.applied

$(ECO_DIR)/src.applied: $(R11_DIR)/src.applied $(call eco_stamp,$(ECO_PATCHES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(R11_SRC)/rtl $(R11_SRC)/tb $(ECO_SRC)/
	cd $(ECO_SRC) && for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; \
	done
	diff -r $(R13_SRC)/rtl $(ECO_SRC)/rtl
	diff -r $(R13_SRC)/tb $(ECO_SRC)/tb
	touch $@

# SYNTHESIS
# The patched RTL goes through the release's own synthesis rule. The read
# merge is synthesized on its own with the same libraries and cell choice.
eco-synth: $(ECO_SYNTH_DIR)/synth.done $(ECO_MERGE_DIR)/hse_read_merge.v

$(ECO_SYNTH_DIR)/synth.done: $(ECO_DIR)/src.applied $(call eco_stamp,$(ECO_DESIGN_JSON) tools/synth.tcl $(FUNC_SDC))
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) DESIGN_JSON=$(ECO_DESIGN_JSON)
	touch $@

$(ECO_MERGE_DIR)/hse_read_merge.v: $(call eco_stamp,eco/hse_read_merge.sv eco/hse_read_merge.sdc tools/eco_synth.tcl)
	mkdir -p $(ECO_MERGE_DIR)
	rm -f $@
	env TOP=hse_read_merge RTL_FILES=eco/hse_read_merge.sv SDC=eco/hse_read_merge.sdc \
	  SYNTH_LIBS="$(SS_LIBS) $(MACRO_LIB)" SYNTH_LEFS="$(SYNTH_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SLVT_PRICE=$(SLVT_PRICE) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DIR=$(ECO_MERGE_DIR) \
	  $(GATESYN) tools/eco_synth.tcl > $(ECO_MERGE_DIR)/synth.log 2>&1 || { tail -20 $(ECO_MERGE_DIR)/synth.log; exit 1; }
	cat $(ECO_MERGE_DIR)/cells.rpt

# CONES
# The released layout's cell names tell the new registers from the released
# ones; each cone file lists the cells, nets and boundary of one netlist.
# The base has no spare cells, whatever SPARES says.
ECO_ENV = $(LAYOUT_ENV) SPARES=0 RESULTS_DIR=$(ECO_LAYOUT_DIR) REPORTS_DIR=$(ECO_LAYOUT_DIR)/reports \
  ECO_START_DB=$(ECO_BASE_DIR)/final.odb ECO_RELEASED=$(ECO_DIR)/released_cells.txt \
  ECO_PATCH_CONES=$(ECO_DIR)/cones/patch.tcl ECO_MERGE_CONES=$(ECO_DIR)/cones/merge.tcl
eco_session = mkdir -p $(dir $(2)) && env $(ECO_ENV) $(3) $(LAYPNR) -no_splash -threads $(LAYOUT_THREADS) \
  -log $(2) -exit flow/$(1).tcl > /dev/null || { tail -20 $(2); exit 1; }

eco-cones: $(ECO_DIR)/cones/patch.tcl $(ECO_DIR)/cones/merge.tcl

$(ECO_DIR)/released_cells.txt: $(ECO_BASE_DIR)/final.def
	mkdir -p $(@D)
	sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $< | awk '$$1 == "-" {print $$2}' | sed 's/\\//g' > $@.tmp
	test -s $@.tmp
	mv $@.tmp $@

# The cone stops at the D net of a released register unless that register
# changes (the read data) or its D net ends a long path. The split line's S3
# header and room inputs settle about 1.0 ns after the clock at SS, and the
# comparison and sum behind them missed setup by 33 ps in the first trial, so
# the count takes its own copy of that logic from the registers. The first
# stage of a synchronizer is not tapped either: the core reset is taken from
# its synchronizer's output register, as the released logic takes it.
ECO_NO_TAP := u_regs.ahb_hrdata* u_back.u_extract_split.s3_* *.stage1*

$(ECO_DIR)/cones/patch.tcl: $(ECO_SYNTH_DIR)/synth.done $(ECO_DIR)/released_cells.txt $(call eco_stamp,flow/eco_cones.tcl flow/settings.tcl)
	rm -f $@
	$(call eco_session,eco_cones,$(ECO_DIR)/cones/patch.log,CONE_NETLIST=$(ECO_SYNTH_DIR)/$(TOP).v CONE_TOP=$(TOP) \
	  CONE_RELEASED=$(ECO_DIR)/released_cells.txt CONE_NO_TAP="$(ECO_NO_TAP)" CONE_FILE=$@)
	grep '^cone:' $(ECO_DIR)/cones/patch.log

$(ECO_DIR)/cones/merge.tcl: $(ECO_MERGE_DIR)/hse_read_merge.v $(call eco_stamp,flow/eco_cones.tcl flow/settings.tcl)
	rm -f $@
	$(call eco_session,eco_cones,$(ECO_DIR)/cones/merge.log,CONE_NETLIST=$< CONE_TOP=hse_read_merge CONE_FILE=$@)
	grep '^cone:' $(ECO_DIR)/cones/merge.log

# LAYOUT
# Patch, extraction as the sign-off does it, repair on that extraction, a
# second extraction, then the release's own finish stage and GDS.
eco_layout_inputs := $(call eco_stamp,$(LAYOUT_SDC) $(SHIFT_SDC) flow/settings.tcl tools/layout_hooks.tcl)

$(ECO_LAYOUT_DIR)/1_patch.odb: $(ECO_BASE_DIR)/final.odb $(ECO_DIR)/cones/patch.tcl $(ECO_DIR)/cones/merge.tcl \
    $(eco_layout_inputs) $(call eco_stamp,flow/eco_patch.tcl)
	rm -f $@
	$(call eco_session,eco_patch,$(ECO_LAYOUT_DIR)/1_patch.log)
	cat $(ECO_LAYOUT_DIR)/reports/1_patch.rpt

$(ECO_LAYOUT_DIR)/1_patch.spef: $(ECO_LAYOUT_DIR)/1_patch.odb $(call eco_stamp,flow/extract.tcl)
	$(call extract_stage,$(ECO_LAYOUT_DIR)/1_patch.def,$@)

$(ECO_LAYOUT_DIR)/2_repair.odb: $(ECO_LAYOUT_DIR)/1_patch.spef $(eco_layout_inputs) $(call eco_stamp,flow/eco_repair.tcl)
	rm -f $@
	$(call eco_session,eco_repair,$(ECO_LAYOUT_DIR)/2_repair.log,ECO_SPEF=$(ECO_LAYOUT_DIR)/1_patch.spef)
	cat $(ECO_LAYOUT_DIR)/reports/2_repair.rpt

$(ECO_LAYOUT_DIR)/2_repair.spef: $(ECO_LAYOUT_DIR)/2_repair.odb $(call eco_stamp,flow/extract.tcl)
	$(call extract_stage,$(ECO_LAYOUT_DIR)/2_repair.def,$@)

$(ECO_LAYOUT_DIR)/final.odb: $(ECO_LAYOUT_DIR)/2_repair.spef $(eco_layout_inputs) $(call eco_stamp,flow/finish.tcl)
	rm -f $@
	$(call eco_session,finish,$(ECO_LAYOUT_DIR)/final.log,FINISH_DB=$(ECO_LAYOUT_DIR)/2_repair.odb \
	  FINAL_SPEF=$(ECO_LAYOUT_DIR)/2_repair.spef)
	head -8 $(ECO_LAYOUT_DIR)/reports/final.rpt

$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/final.odb $(call eco_stamp,flow/gds.py)
	env $(ECO_ENV) $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO_LAYOUT_DIR)/final.def -rd gds_file=$@ \
	  > $(ECO_LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/gds.log; rm -f $@; exit 1; }

# The layout's own ECO stage is called eco, so this target takes another name.
eco-layout: $(ECO_LAYOUT_DIR)/final.gds

# PICTURE
# The routed ECO layout with the added cells drawn over it.
eco-picture: $(ECO_LAYOUT_DIR)/$(TOP)_eco.png

$(ECO_LAYOUT_DIR)/$(TOP)_eco.png: $(ECO_LAYOUT_DIR)/final.odb $(call eco_stamp,flow/eco_picture.tcl)
	env $(ECO_ENV) PICTURE_DEF=$(ECO_LAYOUT_DIR)/final.def PICTURE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash -exit flow/eco_picture.tcl > $(ECO_LAYOUT_DIR)/eco_picture.log 2>&1
	test -s $@

# SIGN-OFF
eco-signoff: eco-layout
	$(MAKE) eco-signoff-run
	$(MAKE) eco-own-checks

eco-signoff-run:
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS)

eco-own-checks:
	$(MAKE) checks CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_DEF=$(ECO_LAYOUT_DIR)/final.def \
	  CHECK_NETLIST_FINAL=$(ECO_LAYOUT_DIR)/final.v XCHECK_NETLIST=$(ECO_LAYOUT_DIR)/final.v XCHECK_TB=$(ECO_SRC)/tb/xcheck_tb.sv \
	  CHECK_SPEF_SS=$(ECO_SIGNOFF_DIR)/parasitics/SS.spef CHECK_SPEF_FF=$(ECO_SIGNOFF_DIR)/parasitics/FF.spef
	$(PYTHON) scripts/check_eco_taps.py --released $(ECO_BASE_DIR)/final.def --eco $(ECO_LAYOUT_DIR)/final.def
	$(MAKE) eco-check-taps-case
	env $(LAYOUT_ENV) SPARES=0 RESULTS_DIR=$(ECO_BASE_DIR) REPORTS_DIR=$(ECO_BASE_DIR)/reports \
	  CHECK_PLACED_DEF=$(ECO_LAYOUT_DIR)/final.def $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
	  > $(ECO_CHECKS_DIR)/floorplan.log 2>&1; status=$$?; grep -E '^(MISS|check_floorplan)|utilization|scan flops' $(ECO_CHECKS_DIR)/floorplan.log; exit $$status

# The sign-off's frozen placement does not count tap cells, so an own check
# compares them, and must fail on a copy of the ECO layout with one tap moved.
eco-check-taps-case:
	mkdir -p $(ECO_CHECKS_DIR)/cases
	awk '!done && /^ *- PHY_EDGE_ROW_.* TAPCELL_.* FIXED \( / {sub(/FIXED \( [0-9]+/, "FIXED ( 1"); done = 1} {print}' \
	  $(ECO_LAYOUT_DIR)/final.def > $(ECO_CHECKS_DIR)/cases/tap_moved.def
	if $(PYTHON) scripts/check_eco_taps.py --released $(ECO_BASE_DIR)/final.def --eco $(ECO_CHECKS_DIR)/cases/tap_moved.def \
	  > $(ECO_CHECKS_DIR)/cases/tap_moved.log 2>&1; then result=pass; else result=fail; fi; \
	grep -q '^CHECK eco_tap_cells_changed 1 0 FAIL$$' $(ECO_CHECKS_DIR)/cases/tap_moved.log || result=crash; \
	echo "eco_tap_moved: $$result, expected fail"; test $$result = fail

eco-handoff:
	$(MAKE) handoff LAYOUT_DIR=$(ECO_LAYOUT_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_SPEF_DIR=$(ECO_SIGNOFF_DIR)/parasitics \
	  SKEW_SCHEDULE=$(ECO_CHECKS_DIR)/clocks/skew_schedule.txt

# REPORTS OF THE ECO LAYOUT
# The skew schedule and the hold-buffer report, as for the released layout, kept
# in doc/ under release 1.2's name.
eco-skew-schedule:
	$(MAKE) skew-schedule SKEW_SCHEDULE=$(ECO_CHECKS_DIR)/clocks/skew_schedule.txt SKEW_DOC=doc/skew_schedule_1.2.txt

eco-hold-buffers:
	$(MAKE) hold-buffers LAYOUT_DIR=$(ECO_LAYOUT_DIR) HOLD_SPEF_DIR=$(ECO_SIGNOFF_DIR)/parasitics \
	  HOLD_CHECKS_DIR=$(ECO_CHECKS_DIR) HOLD_DOC=doc/hold_buffers_1.2.txt
