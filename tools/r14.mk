# METAL-ONLY ECO (RELEASE 1.4)
# Release 1.4 is made from release 1.3's rebuilt layout with spare cells only.
# Its RTL and testbench changes are the patches in eco/error_seen/, applied to
# a copy of release 1.3's sources.
R14_DIR ?= build/r14
R14_SRC := $(R14_DIR)/src
R14_PATCHES := eco/error_seen/rtl.patch eco/error_seen/tb.patch eco/error_seen/front_rate.patch
R14_DESIGN_JSON := eco/error_seen/design.json
R14_CONFIG := signoff/aplite_hse_r14.toml

.PHONY: r14-src r14-synth r14-patch-synth

r14_stamp = $(foreach file,$(1),$(R14_DIR)/stamps/$(subst /,__,$(file)).md5)
$(R14_DIR)/stamps/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(subst __,/,$*) | cmp -s - $@ || md5sum $(subst __,/,$*) > $@

# PATCHED SOURCES
# Release 1.4 was folded into rtl/ and tb/ unchanged, so the patched copy must
# equal them once the lane define and the bench's clock periods are put back
# on a second copy.
r14-src: $(R14_DIR)/src.applied

$(R14_DIR)/src.applied: $(R13_DIR)/src.applied $(call r14_stamp,$(R14_PATCHES) $(R13_LANE_PATCH) $(R13_BENCH_PATCH))
	rm -rf $(R14_SRC) $(R14_DIR)/folded
	mkdir -p $(R14_SRC) $(R14_DIR)/folded
	cp -r $(R13_SRC)/rtl $(R13_SRC)/tb $(R14_SRC)/
	cd $(R14_SRC) && for patch in $(R14_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; \
	done
	cp -r $(R14_SRC)/rtl $(R14_SRC)/tb $(R14_DIR)/folded/
	patch -d $(R14_DIR)/folded -p1 --fuzz=0 --no-backup-if-mismatch < $(R13_LANE_PATCH)
	patch -d $(R14_DIR)/folded -p1 --fuzz=0 --no-backup-if-mismatch < $(R13_BENCH_PATCH)
	diff -r rtl $(R14_DIR)/folded/rtl
	diff -r tb $(R14_DIR)/folded/tb
	rm -rf $(R14_DIR)/folded
	touch $@

# SYNTHESIS
# The patched RTL goes through the release's own synthesis rule, for the
# equivalence checks. The patch module is synthesized on its own, with only
# the gate types of the spare clusters allowed.
R14_SYNTH_DIR := $(R14_DIR)/synth
r14-synth: $(R14_SYNTH_DIR)/synth.done

$(R14_SYNTH_DIR)/synth.done: $(R14_DIR)/src.applied $(call r14_stamp,$(R14_DESIGN_JSON) tools/synth.tcl $(FUNC_SDC))
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(R14_SYNTH_DIR) DESIGN_JSON=$(R14_DESIGN_JSON)
	touch $@

# The gate types of a spare cluster come from the layout settings. The spare
# flop, the hold cells and the ties are left out: the flop is bound by the
# binding script, and the others serve hold and the clusters' own inputs.
R14_PATCH_DIR := $(R14_DIR)/patch
R14_PATCH_TOP := hse_error_seen_patch
R14_PATCH_RTL := eco/error_seen/$(R14_PATCH_TOP).sv
R14_PATCH_SDC := eco/error_seen/$(R14_PATCH_TOP).sdc
LVT_SS_LIBS := $(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib*))
SPARE_GATES = $(shell sed -n '/^set spare_mix {/,/^}/p' flow/settings.tcl | awk 'NF == 2 && $$1 !~ /^(SDFH|HB|TIE)/ {print $$1}')
# AND2, OR2 and NAND3 stand once in a cluster and NAND2 and NOR2 twice. With
# all types allowed the patch took 10 OR2 and 6 AND2, so ten clusters; with
# these three barred it takes 12 NAND2 and 12 NOR2, so six clusters around
# the register file.
R14_PATCH_BARRED := AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L NAND3x1_ASAP7_75t_L
lvt_cells = $(shell zcat -f $(LVT_SS_LIBS) | sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p' | sort -u)

r14-patch-synth: $(R14_PATCH_DIR)/$(R14_PATCH_TOP).v

$(R14_PATCH_DIR)/$(R14_PATCH_TOP).v: $(call r14_stamp,$(R14_PATCH_RTL) $(R14_PATCH_SDC) tools/eco_synth.tcl tools/r14.mk flow/settings.tcl)
	@test $(words $(LVT_SS_LIBS)) -eq 5 || { echo "ERROR: expected 5 LVT slow-corner libraries, found $(words $(LVT_SS_LIBS))"; exit 1; }
	@test $(words $(SPARE_GATES)) -eq 16 || { echo "ERROR: expected 16 gate types in the spare mix, found $(words $(SPARE_GATES))"; exit 1; }
	mkdir -p $(R14_PATCH_DIR)
	rm -f $@
	env TOP=$(R14_PATCH_TOP) RTL_FILES=$(R14_PATCH_RTL) SDC=$(R14_PATCH_SDC) \
	  SYNTH_LIBS="$(LVT_SS_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  SYNTH_DONT_USE="$(filter-out $(SPARE_GATES),$(lvt_cells)) $(R14_PATCH_BARRED)" SLVT_PRICE=$(SLVT_PRICE) SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_DIR=$(R14_PATCH_DIR) $(GATESYN) tools/eco_synth.tcl > $(R14_PATCH_DIR)/synth.log 2>&1 || { tail -20 $(R14_PATCH_DIR)/synth.log; exit 1; }
	cat $(R14_PATCH_DIR)/cells.rpt $(R14_PATCH_DIR)/cell_usage.rpt

# BINDING
# Each gate of the patch takes a free spare of its master near the cone, and
# the flag's register a spare flop, by query in release 1.3's layout. The list
# is committed; a run that binds otherwise fails until the list is renewed
# (make r14-binding-update).
R14_BASE_DIR ?= $(R13_LAYOUT_DIR)
R14_BINDING := eco/error_seen/spare_binding.tsv
R14_BIND_DIR := $(R14_DIR)/binding
R14_USED := $(R14_BIND_DIR)/used_spares.txt
R14_LAYOUT_DIR := $(R14_DIR)/layout
R14_SIGNOFF_DIR := build/signoff/aplite_hse_r14
R14_CHECKS_DIR := $(R14_DIR)/checks

.PHONY: r14-binding r14-binding-update r14-layout r14-picture r14-signoff r14-signoff-run r14-own-checks r14-handoff r14-readback-case r14-reports

r14-binding: $(R14_BIND_DIR)/edits.txt

# The ECO's own make run does not build the base, so a missing one stops it.
ifneq ($(R14_BASE_DIR),$(LAYOUT_DIR))
$(R14_BASE_DIR)/final.odb $(R14_BASE_DIR)/final.def:
	@echo "ERROR: no $@; run make r13-layout first"; exit 1
endif

$(R14_BIND_DIR)/edits.txt: $(R14_BASE_DIR)/final.def $(R14_PATCH_DIR)/$(R14_PATCH_TOP).v $(call r14_stamp,flow/bind_spares.py $(R14_BINDING))
	mkdir -p $(R14_BIND_DIR)
	rm -f $@
	$(PYTHON) flow/bind_spares.py --def $(R14_BASE_DIR)/final.def --patch $(R14_PATCH_DIR)/$(R14_PATCH_TOP).v \
	  --binding $(R14_BIND_DIR)/spare_binding.tsv --edits $@.tmp --touched $(R14_BIND_DIR)/touched.txt \
	  --header "Generated by flow/bind_spares.py (make r14-binding) from release 1.3's layout and the patch netlist; do not edit." \
	  > $(R14_BIND_DIR)/bind.log || { cat $(R14_BIND_DIR)/bind.log; exit 1; }
	head -1 $(R14_BIND_DIR)/bind.log
	diff $(R14_BINDING) $(R14_BIND_DIR)/spare_binding.tsv \
	  || { echo "ERROR: the binding differs from $(R14_BINDING); check it and run make r14-binding-update"; exit 1; }
	awk -F '\t' '$$1 == "flop" || $$1 == "gate" {print $$4}' $(R14_BIND_DIR)/spare_binding.tsv > $(R14_USED)
	mv $@.tmp $@

r14-binding-update:
	test -s $(R14_BIND_DIR)/spare_binding.tsv
	cp $(R14_BIND_DIR)/spare_binding.tsv $(R14_BINDING)

# LAYOUT
# Edit on the released database, route the touched nets in a scratch session
# that holds every other net, splice their routes into the edited layout,
# extract as the sign-off does, and write the final views.
R14_ENV = $(LAYOUT_ENV) RESULTS_DIR=$(R14_LAYOUT_DIR) REPORTS_DIR=$(R14_LAYOUT_DIR)/reports \
  SPARE_ECO_START_DB=$(R14_BASE_DIR)/final.odb SPARE_ECO_EDITS=$(R14_BIND_DIR)/edits.txt \
  SPARE_ECO_TOUCHED=$(R14_BIND_DIR)/touched.txt FINAL_SPEF=$(R14_LAYOUT_DIR)/2_route.spef
r14_session = mkdir -p $(R14_LAYOUT_DIR)/reports && env $(R14_ENV) $(3) $(LAYPNR) -no_splash -threads $(LAYOUT_THREADS) \
  -log $(R14_LAYOUT_DIR)/$(1).log -exit flow/$(2).tcl > /dev/null || { tail -20 $(R14_LAYOUT_DIR)/$(1).log; exit 1; }
r14_layout_inputs := $(call r14_stamp,flow/settings.tcl $(LAYOUT_SDC) $(SHIFT_SDC))

$(R14_LAYOUT_DIR)/1_edit.def: $(R14_BIND_DIR)/edits.txt $(R14_BASE_DIR)/final.odb $(r14_layout_inputs) $(call r14_stamp,flow/spare_eco.tcl)
	rm -f $@
	$(call r14_session,1_edit,spare_eco)
	grep '^spare_eco' $(R14_LAYOUT_DIR)/1_edit.log

# The scratch session holds untouched nets as special wires, against which
# the router does not check line-end and corner spacing. The spliced layout is
# checked with every net regular, and an untouched net in a violation joins
# the routed nets for the next round, keeping its wires, so that the router
# mends the spot. Five rounds at most.
$(R14_LAYOUT_DIR)/2_route.def: $(R14_LAYOUT_DIR)/1_edit.def $(r14_layout_inputs) \
    $(call r14_stamp,flow/spare_route.tcl flow/splice_routes.py flow/spare_check.tcl flow/route_neighbours.py)
	rm -f $@
	cp $(R14_BIND_DIR)/touched.txt $(R14_LAYOUT_DIR)/route_nets.txt
	for round in 1 2 3 4 5; do \
	  $(call r14_session,2_scratch_$$round,spare_route,SPARE_ROUTE_NETS=$(R14_LAYOUT_DIR)/route_nets.txt); \
	  grep -E '^spare_route|Number of violations' $(R14_LAYOUT_DIR)/2_scratch_$$round.log | tail -3; \
	  $(PYTHON) flow/splice_routes.py --edited $(R14_LAYOUT_DIR)/1_edit.def --scratch $(R14_LAYOUT_DIR)/2_scratch.def \
	    --touched $(R14_LAYOUT_DIR)/route_nets.txt --out $@.tmp --report $(R14_LAYOUT_DIR)/reports/splice_$$round.rpt || exit 1; \
	  $(call r14_session,2_check_$$round,spare_check,SPARE_CHECK_DEF=$@.tmp \
	    SPARE_CHECK_REPORT=$(R14_LAYOUT_DIR)/reports/2_check_$$round.rpt); \
	  $(PYTHON) flow/route_neighbours.py --report $(R14_LAYOUT_DIR)/reports/2_check_$$round.rpt \
	    --nets $(R14_LAYOUT_DIR)/route_nets.txt; status=$$?; \
	  if [ $$status = 0 ]; then cp $(R14_LAYOUT_DIR)/reports/splice_$$round.rpt $(R14_LAYOUT_DIR)/reports/splice.rpt; \
	    mv $@.tmp $@; exit 0; fi; \
	  [ $$status = 1 ] || exit 1; \
	done; \
	echo "ERROR: violations left after five rounds"; exit 1

$(R14_LAYOUT_DIR)/2_route.spef: $(R14_LAYOUT_DIR)/2_route.def $(call r14_stamp,flow/extract.tcl)
	env $(R14_ENV) EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(OPENROAD) -no_splash -threads $(LAYOUT_THREADS) \
	  -exit flow/extract.tcl > $(@:.spef=_extract.log) 2>&1 || { tail -20 $(@:.spef=_extract.log); rm -f $@; exit 1; }

$(R14_LAYOUT_DIR)/final.odb: $(R14_LAYOUT_DIR)/2_route.spef $(r14_layout_inputs) $(call r14_stamp,flow/spare_finish.tcl)
	rm -f $@
	$(call r14_session,final,spare_finish)
	head -9 $(R14_LAYOUT_DIR)/reports/final.rpt

$(R14_LAYOUT_DIR)/final.gds: $(R14_LAYOUT_DIR)/final.odb $(call r14_stamp,flow/gds.py)
	env $(R14_ENV) $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(R14_LAYOUT_DIR)/final.def -rd gds_file=$@ \
	  > $(R14_LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(R14_LAYOUT_DIR)/gds.log; rm -f $@; exit 1; }

r14-layout: $(R14_LAYOUT_DIR)/final.gds

# PICTURE
# The placement with the used spares and the touched nets drawn over it.
r14-picture: $(R14_LAYOUT_DIR)/$(TOP)_r14.png

$(R14_LAYOUT_DIR)/$(TOP)_r14.png: $(R14_LAYOUT_DIR)/final.odb $(call r14_stamp,flow/spare_eco_picture.tcl)
	env $(R14_ENV) PICTURE_DEF=$(R14_LAYOUT_DIR)/final.def PICTURE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  PICTURE_SPARES=$(R14_USED) PICTURE_NETS=$(R14_BIND_DIR)/touched.txt PICTURE_CLOSE_FILE=$(abspath $(@:.png=_close.png)) \
	  $(OPENROAD) -gui -no_splash -exit flow/spare_eco_picture.tcl > $(R14_LAYOUT_DIR)/picture.log 2>&1
	test -s $@

# SIGN-OFF
# The ECO's own configuration, then the own checks of the ECO layout with the
# used spares listed: four-state run of the patched testbench's copy, cells,
# clocks, scan, spare cells, taps, the M1 mask and the floorplan, with their
# failing cases.
r14-signoff: r14-src r14-synth r14-layout
	$(MAKE) r14-signoff-run
	$(MAKE) r14-own-checks

r14-signoff-run:
	$(SIGNOFF) run $(R14_CONFIG) -j $(THREADS)

r14-own-checks: $(R14_DIR)/src.applied $(R14_BIND_DIR)/edits.txt
	$(MAKE) checks CHECKS_DIR=$(R14_CHECKS_DIR) CHECK_DEF=$(R14_LAYOUT_DIR)/final.def USED_SPARES=$(R14_USED) \
	  CHECK_NETLIST_FINAL=$(R14_LAYOUT_DIR)/final.v XCHECK_NETLIST=$(R14_LAYOUT_DIR)/final.v XCHECK_TB=$(R14_SRC)/tb/xcheck_tb.sv \
	  CHECK_SPEF_SS=$(R14_SIGNOFF_DIR)/parasitics/SS.spef CHECK_SPEF_FF=$(R14_SIGNOFF_DIR)/parasitics/FF.spef
	$(MAKE) check-spares spare-report CHECKS_DIR=$(R14_CHECKS_DIR) CHECK_DEF=$(R14_LAYOUT_DIR)/final.def USED_SPARES=$(R14_USED) \
	  SPARES_PLAN=$(R14_BASE_DIR)/reports/spares_planned.tsv
	$(PYTHON) scripts/check_eco_taps.py --released $(R14_BASE_DIR)/final.def --eco $(R14_LAYOUT_DIR)/final.def
	$(MAKE) r14-check-masks r14-check-masks-case
	$(call r14_floorplan,$(R14_LAYOUT_DIR)/final.def) > $(R14_CHECKS_DIR)/floorplan.log 2>&1; status=$$?; \
	  grep -E '^(MISS|check_floorplan)|utilization|scan flops|spare' $(R14_CHECKS_DIR)/floorplan.log; exit $$status
	$(MAKE) r14-floorplan-case

# FLOORPLAN
# The floorplan check counts the used spare flop as a scan flop. On release
# 1.3's layout, where that flop is still tied off, the same list must fail.
r14_floorplan = env $(LAYOUT_ENV) RESULTS_DIR=$(R14_BASE_DIR) REPORTS_DIR=$(R14_BASE_DIR)/reports USED_SPARES=$(R14_USED) \
  CHECK_PLACED_DEF=$(1) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

.PHONY: r14-floorplan-case
r14-floorplan-case:
	mkdir -p $(R14_CHECKS_DIR)
	if $(call r14_floorplan,$(R14_BASE_DIR)/final.def) > $(R14_CHECKS_DIR)/floorplan_case.log 2>&1; then result=pass; else result=fail; fi; \
	grep -E '^(MISS|check_floorplan)' $(R14_CHECKS_DIR)/floorplan_case.log; \
	grep -q '^MISS: used spare flop .* has CLK on a tie cell$$' $(R14_CHECKS_DIR)/floorplan_case.log || result=crash; \
	echo "floorplan_used_spare_tied: $$result, expected fail"; test $$result = fail

# MASKS
# The [frozen] check counts a new VIA12 as an M1 change, so the M1 mask of the
# two GDS is compared here, and must be equal. Held to M2, which the ECO
# changes, the same comparison must fail.
masks_dir := $(R14_CHECKS_DIR)/masks
r14_masks = $(KLAYOUT) -zz -r scripts/check_masks.py -rd start_gds=$(R14_BASE_DIR)/final.gds -rd final_gds=$(R14_LAYOUT_DIR)/final.gds \
  -rd layers=$(1) -rd held=$(2)

.PHONY: r14-check-masks r14-check-masks-case
r14-check-masks:
	mkdir -p $(masks_dir)
	$(call r14_masks,M1$(comma)V1$(comma)M2$(comma)M5$(comma)V5$(comma)M6$(comma)M7,M1$(comma)V5$(comma)M6$(comma)M7) \
	  > $(masks_dir)/masks.log 2>&1; status=$$?; cat $(masks_dir)/masks.log; \
	  grep -q '^CHECK mask_M1_changed_um2' $(masks_dir)/masks.log || { echo "ERROR: no result in $(masks_dir)/masks.log"; exit 1; }; \
	  exit $$status

r14-check-masks-case:
	mkdir -p $(masks_dir)
	if $(call r14_masks,M2,M2) > $(masks_dir)/case_m2.log 2>&1; then result=pass; else result=fail; fi; \
	cat $(masks_dir)/case_m2.log; grep -q '^CHECK mask_M2_changed_um2 .* FAIL$$' $(masks_dir)/case_m2.log || result=crash; \
	echo "masks_held_m2: $$result, expected fail"; test $$result = fail

# HAND-OFF AND REPORTS OF THE ECO LAYOUT
r14-handoff:
	$(MAKE) handoff LAYOUT_DIR=$(R14_LAYOUT_DIR) HANDOFF_DIR=$(R14_DIR)/handoff HANDOFF_SPEF_DIR=$(R14_SIGNOFF_DIR)/parasitics \
	  SKEW_SCHEDULE=$(R14_CHECKS_DIR)/clocks/skew_schedule.txt

r14-readback-case:
	$(MAKE) check-readback-case LAYOUT_DIR=$(R14_LAYOUT_DIR) HANDOFF_DIR=$(R14_DIR)/handoff \
	  HANDOFF_SPEF_DIR=$(R14_SIGNOFF_DIR)/parasitics SKEW_SCHEDULE=$(R14_CHECKS_DIR)/clocks/skew_schedule.txt

r14-reports:
	@test -n "$(RUN)" || { echo "ERROR: name the run that made the layout, e.g. make r14-reports RUN=18"; exit 1; }
	$(MAKE) skew-schedule SKEW_SCHEDULE=$(R14_CHECKS_DIR)/clocks/skew_schedule.txt SKEW_DOC=doc/skew_schedule_1.4.txt
	$(MAKE) hold-buffers LAYOUT_DIR=$(R14_LAYOUT_DIR) HOLD_SPEF_DIR=$(R14_SIGNOFF_DIR)/parasitics \
	  HOLD_CHECKS_DIR=$(R14_CHECKS_DIR) HOLD_DOC=doc/hold_buffers_1.4.txt
	$(MAKE) spare-report-doc CHECKS_DIR=$(R14_CHECKS_DIR) SPARE_DOC=doc/spare_cells_1.4.txt
