# RELEASE 1.3 REBUILD
# Since the fold of release 1.4, rtl/ and tb/ hold release 1.4, the top
# file takes its lane count from a define, and the bench has a period for
# each clock. Release 1.3's sources are a copy of
# rtl/ and tb/ with those changes taken out again, and its layout is built
# from them by this commit's flow with spare cells, as the release was.
R13_DIR ?= build/r13
R13_SRC := $(R13_DIR)/src
R13_SYNTH_DIR := $(R13_DIR)/synth
R13_LAYOUT_DIR := $(R13_DIR)/layout
R13_CHECKS_DIR := $(R13_DIR)/checks
R13_CONFIG := signoff/aplite_hse_r13.toml
R13_DESIGN_JSON := eco/design_1_3.json
R13_SIGNOFF_DIR := build/signoff/aplite_hse_r13
R13_LANE_PATCH := eco/lane_define.patch
# The patches in the order in which they come out
R13_BENCH_PATCH := eco/bench_clocks.patch
R13_PATCHES := $(R13_BENCH_PATCH) $(R13_LANE_PATCH) eco/error_seen/front_rate.patch eco/error_seen/tb.patch eco/error_seen/rtl.patch

.PHONY: r13-src r13-synth r13-layout r13-signoff r13-signoff-run r13-own-checks

r13_stamp = $(foreach file,$(1),$(R13_DIR)/stamps/$(subst /,__,$(file)).md5)
$(R13_DIR)/stamps/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(subst __,/,$*) | cmp -s - $@ || md5sum $(subst __,/,$*) > $@

# RELEASE 1.3 SOURCES
# The patches come out in the reverse of the order in which they went in, and
# -E removes any file that one of them created.
r13_base_files := $(sort $(shell find rtl tb -type f))
r13-src: $(R13_DIR)/src.applied

$(R13_DIR)/src.applied: $(call r13_stamp,$(R13_PATCHES) $(r13_base_files))
	rm -rf $(R13_SRC)
	mkdir -p $(R13_SRC)
	cp -r rtl tb $(R13_SRC)/
	cd $(R13_SRC) && for patch in $(R13_PATCHES); do \
	  patch -R -E -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; \
	done
	touch $@

# LAYOUT
# Built with spare cells into a folder of its own. LEVEL_SETTINGS is cleared,
# since release 1.3 has the one-lane outline of flow/settings.tcl.
r13_vars := DESIGN_JSON=$(R13_DESIGN_JSON) SYNTH_DIR=$(R13_SYNTH_DIR) LAYOUT_DIR=$(R13_LAYOUT_DIR) \
  LAYOUT_NETLIST=$(R13_SYNTH_DIR)/$(TOP).v SPARES=1 LEVEL_SETTINGS=

r13-synth: $(R13_DIR)/src.applied
	$(MAKE) --no-print-directory synth $(r13_vars)

r13-layout: $(R13_DIR)/src.applied
	$(MAKE) --no-print-directory route $(r13_vars)

# SIGN-OFF
# The configuration includes the committed feed points, so the rebuilt grid
# must give the same ones. The own checks are release 1.3's: four-state run
# of its own testbench copy on the final netlist, cells, clocks, scan, the
# spare cells with their failing cases, and the floorplan. The small cases
# run in a make of their own, because the checks read CHECK_DEF from the
# environment, where a command-line value would reach the cases too.
r13-signoff:
	$(MAKE) r13-signoff-run
	$(MAKE) r13-own-checks

r13-signoff-run:
	tail -n +2 signoff/aplite_hse.power.toml | cmp -s - $(R13_LAYOUT_DIR)/reports/power_sources.toml \
	  || { echo "ERROR: the feed points of $(R13_LAYOUT_DIR) differ from signoff/aplite_hse.power.toml"; exit 1; }
	$(SIGNOFF) run $(R13_CONFIG) -j $(THREADS)

r13-own-checks: $(R13_DIR)/src.applied
	$(MAKE) checks DESIGN_JSON=$(R13_DESIGN_JSON) CHECKS_DIR=$(R13_CHECKS_DIR) CHECK_DEF=$(R13_LAYOUT_DIR)/final.def \
	  CHECK_NETLIST_FINAL=$(R13_LAYOUT_DIR)/final.v XCHECK_NETLIST=$(R13_LAYOUT_DIR)/final.v XCHECK_TB=$(R13_SRC)/tb/xcheck_tb.sv \
	  CHECK_SPEF_SS=$(R13_SIGNOFF_DIR)/parasitics/SS.spef CHECK_SPEF_FF=$(R13_SIGNOFF_DIR)/parasitics/FF.spef
	$(MAKE) check-spares check-spares-case spare-report CHECKS_DIR=$(R13_CHECKS_DIR) \
	  CHECK_DEF=$(R13_LAYOUT_DIR)/final.def SPARES_PLAN=$(R13_LAYOUT_DIR)/reports/spares_planned.tsv
	$(MAKE) check-cases-spares CHECKS_DIR=$(R13_CHECKS_DIR)
	env $(LAYOUT_ENV) RESULTS_DIR=$(R13_LAYOUT_DIR) REPORTS_DIR=$(R13_LAYOUT_DIR)/reports USED_SPARES= \
	  CHECK_PLACED_DEF=$(R13_LAYOUT_DIR)/final.def $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
	  > $(R13_CHECKS_DIR)/floorplan.log 2>&1; status=$$?; \
	  grep -E '^(MISS|check_floorplan)|utilization|scan flops|spare' $(R13_CHECKS_DIR)/floorplan.log; exit $$status
