BENCH_DIR    ?= build/bench
BENCH_JOBS   ?= 4
DESIGN_JSON  ?= design.json
BENCH_TOP    := aplite_hse_tb
BENCH_FILES  := tb/hse_ref_model.sv tb/aplite_hse_tb.sv
BENCH_MODELS := $(filter-out $(BENCH_FILES),$(wildcard tb/*.sv))
BENCH_BIN    := $(BENCH_DIR)/obj/$(BENCH_TOP)

# design.json holds the RTL list, the clock and the runs
bench_json    = python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))'
BENCH_RTL    := $(shell $(call bench_json," ".join(d["files"])))
BENCH_PERIOD := $(shell $(call bench_json,d["clocks"][0]["period_ns"]))
BENCH_DEFINES := $(shell $(call bench_json," ".join("+define+%s=%s" % item for item in (d.get("defines") or {}).items())))

.PHONY: bench-build bench bench-run

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(DESIGN_JSON)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique -j $(BENCH_JOBS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
	  $(BENCH_DEFINES) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; false)

bench-build: $(BENCH_BIN)

# One run, named by its plusargs, e.g. make bench-run RUN="+test=regs +seed=7"
bench-run: $(BENCH_BIN)
	@name=$$(echo "$(RUN)" | sed 's/^+//; s/ +/,/g'); \
	log=$(BENCH_DIR)/run.$$name.log; \
	$(BENCH_BIN) $(RUN) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	grep -E '^(SUMMARY|NOTE|FIGURE|ERROR)' $$log; \
	if grep -q 'BENCH FAIL\|%Error' $$log || ! grep -q '^BENCH PASS$$' $$log; then \
	  echo "$$name: FAIL, see $$log"; false; \
	else \
	  echo "$$name: PASS"; \
	fi

bench: $(BENCH_BIN)
	@$(call bench_json,"\n".join(d["bench"]["plusargs"])) > $(BENCH_DIR)/runs.txt; \
	failed=0; \
	while read -r args; do \
	  $(MAKE) --no-print-directory bench-run RUN="$$args" || failed=1; \
	done < $(BENCH_DIR)/runs.txt; \
	test $$failed = 0
