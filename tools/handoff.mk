# HAND-OFF VIEWS
# Built after a sign-off run, from the routed layout in LAYOUT_DIR and the
# run's parasitics. Neither is rebuilt here: the layout's own targets would
# redo every stage, so the netlist written beside its database stands for it
# in the dependencies, and a missing file stops the recipe.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK_DIR ?= $(HANDOFF_DIR)/work
HANDOFF_SPEF_DIR ?= build/signoff/$(TOP)/parasitics
HANDOFF_THREADS ?= 4
SKEW_SCHEDULE ?= build/checks/clocks/skew_schedule.txt
# The read-back takes release 2.0's clock periods and port budgets unless a
# level gives its own, as scripts/readback.tcl reads them.
READBACK_PERIODS ?=
READBACK_BUDGETS ?=
export READBACK_PERIODS READBACK_BUDGETS

handoff_layout := $(LAYOUT_DIR)/final.v
handoff_spef := $(HANDOFF_SPEF_DIR)/SS.spef $(HANDOFF_SPEF_DIR)/FF.spef
handoff_sdc := $(foreach mode,func shift,$(foreach corner,SS FF,$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).sdc))
handoff_views := $(HANDOFF_DIR)/$(TOP)_SS.lib $(HANDOFF_DIR)/$(TOP)_FF.lib $(HANDOFF_DIR)/$(TOP).lef
handoff_copies := $(HANDOFF_DIR)/final.gds $(HANDOFF_DIR)/final.v $(HANDOFF_DIR)/SS.spef $(HANDOFF_DIR)/FF.spef \
  $(HANDOFF_DIR)/skew_schedule.txt
handoff_env = $(LAYOUT_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK_DIR=$(HANDOFF_WORK_DIR)
handoff_session = $(1) -no_splash -threads $(HANDOFF_THREADS) -exit $(2) > $(HANDOFF_WORK_DIR)/$(3).log 2>&1
handoff_report = grep -E '^(CHECK|NOTE|ERROR|READBACK)|^(interface|ing|stash|pay|ahb) ' $(HANDOFF_WORK_DIR)/$(1).log

.PHONY: handoff handoff-sdc views readback check-readback-case

handoff: $(handoff_copies) readback

handoff-sdc: $(handoff_sdc)

views: $(handoff_views)

# STAND-ALONE CONSTRAINTS
# One session for each mode and corner, on that corner's parasitics.
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(handoff_layout) $(handoff_spef) $(FUNC_SDC) $(SHIFT_SDC) flow/settings.tcl flow/handoff_sdc.tcl
	@test $(HANDOFF_SPEF_DIR)/$(lastword $(subst _, ,$*)).spef -nt $(LAYOUT_DIR)/final.odb \
	  || { echo "ERROR: $(HANDOFF_SPEF_DIR) is older than $(LAYOUT_DIR)/final.odb; run the sign-off again"; exit 1; }
	mkdir -p $(HANDOFF_WORK_DIR)
	env $(handoff_env) HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(lastword $(subst _, ,$*)) \
	  HANDOFF_CONSTRAINTS=$(if $(filter func_%,$*),$(FUNC_SDC),$(SHIFT_SDC)) \
	  HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/$(lastword $(subst _, ,$*)).spef \
	  $(call handoff_session,$(LAYPNR),flow/handoff_sdc.tcl,sdc_$*) || { tail -20 $(HANDOFF_WORK_DIR)/sdc_$*.log; exit 1; }
	grep 'mean arrival' $(HANDOFF_WORK_DIR)/sdc_$*.log

# TIMING AND ABSTRACT VIEWS
# The LEF comes with the slow view.
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP)_func_%.sdc flow/views.tcl
	env $(handoff_env) HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/$*.spef \
	  $(call handoff_session,$(LAYPNR),flow/views.tcl,views_$*) || { tail -20 $(HANDOFF_WORK_DIR)/views_$*.log; exit 1; }
	test -s $@

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_DIR)/$(TOP)_SS.lib
	test -s $@

# COPIES
$(HANDOFF_DIR)/final.gds $(HANDOFF_DIR)/final.v: $(handoff_layout)
	mkdir -p $(HANDOFF_DIR)
	cp $(LAYOUT_DIR)/$(@F) $@

$(HANDOFF_DIR)/%.spef: $(HANDOFF_SPEF_DIR)/%.spef
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The schedule is written by the clock checks, which have no target of their
# own here, so whatever stands there is copied.
$(HANDOFF_DIR)/skew_schedule.txt: FORCE
	@test -s $(SKEW_SCHEDULE) || { echo "ERROR: no skew schedule in $(SKEW_SCHEDULE); run make own-checks"; exit 1; }
	mkdir -p $(HANDOFF_DIR)
	cp $(SKEW_SCHEDULE) $@

.PHONY: FORCE
FORCE:

# READ-BACK
# The block's own figures come from the routed layout with the hand-off
# constraints, in the functional mode, and the shift constraints are read in a
# session of their own. The views are then read as a parent reads them and
# held to those figures. Every session runs, and the target fails if one fails.
$(HANDOFF_WORK_DIR)/readback_block_%.tsv: $(HANDOFF_DIR)/$(TOP)_func_%.sdc $(HANDOFF_DIR)/$(TOP)_shift_%.sdc scripts/readback.tcl
	status=0; for mode in func shift; do \
	  env $(handoff_env) READBACK_ROLE=block READBACK_MODE=$$mode READBACK_CORNER=$* HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/$*.spef \
	    $(call handoff_session,$(LAYPNR),scripts/readback.tcl,readback_block_$${mode}_$*) || status=1; \
	  $(call handoff_report,readback_block_$${mode}_$*); \
	  grep -q '^READBACK' $(HANDOFF_WORK_DIR)/readback_block_$${mode}_$*.log || { echo "ERROR: no result in readback_block_$${mode}_$*.log"; status=1; }; \
	done; \
	test $$status = 0 && test -s $@

readback: $(handoff_views) $(HANDOFF_DIR)/final.v $(HANDOFF_WORK_DIR)/readback_block_SS.tsv $(HANDOFF_WORK_DIR)/readback_block_FF.tsv
	status=0; for corner in SS FF; do \
	  env $(handoff_env) READBACK_ROLE=abstract READBACK_CORNER=$$corner \
	    $(call handoff_session,$(OPENROAD),scripts/readback.tcl,readback_$$corner) || status=1; \
	  $(call handoff_report,readback_$$corner); \
	  grep -q '^READBACK' $(HANDOFF_WORK_DIR)/readback_$$corner.log || { echo "ERROR: no result in readback_$$corner.log"; status=1; }; \
	done; \
	echo "READBACK $$([ $$status = 0 ] && echo PASS || echo FAIL) at SS and FF"; exit $$status

# FAILING RUN
# The slow view with the hold arc of one input taken out must fail the
# read-back, and count only if the missing arc is what it fails on.
readback_case_dir = $(HANDOFF_WORK_DIR)/cases
check-readback-case: $(handoff_views) $(HANDOFF_DIR)/final.v $(HANDOFF_WORK_DIR)/readback_block_SS.tsv
	mkdir -p $(readback_case_dir)
	awk -v pin='ing_tdata[100]' -v type=hold_rising -f tests/cases/readback_drop_arc.awk $(HANDOFF_DIR)/$(TOP)_SS.lib \
	  > $(readback_case_dir)/$(TOP)_SS.lib
	env $(handoff_env) READBACK_ROLE=abstract READBACK_CORNER=SS READBACK_LIBERTY=$(readback_case_dir)/$(TOP)_SS.lib \
	  $(call handoff_session,$(OPENROAD),scripts/readback.tcl,cases/readback_missing_arc); \
	  status=$$?; $(call handoff_report,cases/readback_missing_arc); \
	  if [ $$status -ne 0 ] && grep -q '^CHECK readback_missing_arcs_SS 1 0 FAIL$$' $(readback_case_dir)/readback_missing_arc.log; \
	  then echo "readback_missing_arc: fail, expected fail"; else echo "readback_missing_arc: not the expected failure"; exit 1; fi
