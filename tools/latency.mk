# LINE LATENCY AFTER BACK-PRESSURE
POPPY ?= poppy
PYTHON ?= python3
LATENCY_DIR ?= build/latency
LATENCY_THREADS ?= 4
LATENCY_SEED ?= 1
LATENCY_TB := tests/cases/latency_2l_tb.sv

latency_design_1 := design.json
latency_design_2 := design_2l.json

# Two-lane runs at 32-byte records, then the one-lane build at 64-byte records.
LATENCY_RUNS := r32_s1024_stash r32_s1024_pay r32_s1448_stash r32_s1448_pay r32_mixed_random \
  r64_s1024_stash r64_s1448_stash r64_s1448_pay r64_mixed_random

latency_lanes_r32_s1024_stash := 2
latency_args_r32_s1024_stash := +segment=1024 +stall_on=stash +offsets=32
latency_lanes_r32_s1024_pay := 2
latency_args_r32_s1024_pay := +segment=1024 +stall_on=pay +offsets=32
latency_lanes_r32_s1448_stash := 2
latency_args_r32_s1448_stash := +segment=1448 +stall_on=stash +offsets=32
latency_lanes_r32_s1448_pay := 2
latency_args_r32_s1448_pay := +segment=1448 +stall_on=pay +offsets=32
latency_lanes_r32_mixed_random := 2
latency_args_r32_mixed_random := +segment=1448 +segment_min=16 +gap=6 +stall_on=random +stall_max=24
latency_lanes_r64_s1024_stash := 1
latency_args_r64_s1024_stash := +record=64 +segment=1024 +stall_on=stash +offsets=32
latency_lanes_r64_s1448_stash := 1
latency_args_r64_s1448_stash := +record=64 +segment=1448 +stall_on=stash +offsets=32
latency_lanes_r64_s1448_pay := 1
latency_args_r64_s1448_pay := +record=64 +segment=1448 +stall_on=pay +offsets=32
latency_lanes_r64_mixed_random := 1
latency_args_r64_mixed_random := +record=64 +segment=1448 +segment_min=16 +gap=6 +stall_on=random +stall_max=24

.PHONY: latency-2l latency-2l-case

# FILE LISTS
# One for each lane count, with the design file's defines.
$(LATENCY_DIR)/lanes%.f: $(LATENCY_TB) design.json design_2l.json
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  print("\n".join(["+define+%s=%s" % item for item in (d.get("defines") or {}).items()] + d["files"] + sys.argv[2:]))' \
	  $(latency_design_$*) tb/asap7_cells.sv tb/fakeregfile_128x64.sv $(LATENCY_TB) > $@

latency_sim = $(POPPY) sim --threads $(LATENCY_THREADS) --timescale 1ns/1ps -f $(LATENCY_DIR)/lanes$(1).f \
  --top latency_2l_tb --seed $(LATENCY_SEED) +lanes=$(1) +seed=$(LATENCY_SEED)

# A run passes only with a zero exit and its BENCH PASS line, so a crash or a
# cut log fails.
latency_run = $(call latency_sim,$(latency_lanes_$(1))) $(latency_args_$(1)) > $(LATENCY_DIR)/$(1).log 2>&1; \
  status=$$?; grep -E '^(NOTE lanes|FIGURE|SUMMARY|ERROR)' $(LATENCY_DIR)/$(1).log | head -40; \
  if [ $$status = 0 ] && grep -q '^BENCH PASS$$' $(LATENCY_DIR)/$(1).log; then echo "$(1): PASS"; \
  else echo "$(1): FAIL, see $(LATENCY_DIR)/$(1).log"; failed=1; fi

latency-2l: $(LATENCY_DIR)/lanes1.f $(LATENCY_DIR)/lanes2.f
	@failed=0; \
	$(foreach run,$(LATENCY_RUNS),$(call latency_run,$(run));) \
	test $$failed = 0

# FAILING RUN
# The 1448-byte two-lane run held to 8 cycles. Lines leave 9 cycles after their
# beats there, so it must fail with a line over the limit.
latency-2l-case: $(LATENCY_DIR)/lanes2.f
	@$(call latency_sim,2) $(latency_args_r32_s1448_stash) +limit=8 > $(LATENCY_DIR)/limit8.log 2>&1; \
	status=$$?; grep -E '^(SUMMARY|BENCH)' $(LATENCY_DIR)/limit8.log; grep -m 3 '^ERROR' $(LATENCY_DIR)/limit8.log; \
	if [ $$status != 0 ] && grep -q '^BENCH FAIL' $(LATENCY_DIR)/limit8.log && \
	  grep -q '^ERROR connection .* left 9 cycles after its beat' $(LATENCY_DIR)/limit8.log; then \
	  echo "limit8: fail, expected fail"; \
	else \
	  echo "limit8: no line over the limit reported, expected a failure"; exit 1; \
	fi
