BUILD := ../build/model
MODEL_THREADS := 4
CC := gcc
CFLAGS := -O2 -mcx16
LDLIBS := -lpthread

# Progress is checked by the models themselves, by liveness and by a watchdog.
RUMUR_FLAGS := --deadlock-detection off
FAULT_FLAGS := --threads 1 --symmetry-reduction off --counterexample-trace full

SEGMENT_FAULTS := FAULT_RESYNC_BEHIND FAULT_STALE_LEFT FAULT_RESYNC_STILL FAULT_OVERLAP_DROPS_RANGE
PIPELINE_FAULTS := FORWARD_UPDATE FORWARD_WRITE FORWARD_EDGE HOLDING COMMAND_WAITS_FOR_S0

# The message that each fault copy must stop on
expect.FAULT_RESYNC_BEHIND := invariant "parsing connection points at the next record" failed
expect.FAULT_STALE_LEFT := invariant "parsing connection points at the next record" failed
expect.FAULT_RESYNC_STILL := liveness property "parsing reaches the end of the stream" violated
expect.FAULT_OVERLAP_DROPS_RANGE := liveness property "parsing reaches the end of the stream" violated
expect.FORWARD_UPDATE := S2 sees a state that sequential processing would not give
expect.FORWARD_WRITE := S2 sees a state that sequential processing would not give
expect.FORWARD_EDGE := S2 sees a state that sequential processing would not give
expect.HOLDING := S2 sees a state that sequential processing would not give
expect.COMMAND_WAITS_FOR_S0 := pipeline makes no progress

FAULT_TRACES := $(SEGMENT_FAULTS:%=$(BUILD)/segment-%.trace) $(PIPELINE_FAULTS:%=$(BUILD)/pipeline-%.trace)

.PHONY: all clean faults
.DELETE_ON_ERROR:
.SECONDARY:

all: $(BUILD)/segment.log $(BUILD)/pipeline.log faults

faults: $(FAULT_TRACES)

$(BUILD)/.rumur:
	mkdir -p $(BUILD)
	command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	rumur --version > $@

# MODELS
$(BUILD)/%.log: %.m $(BUILD)/.rumur
	rumur --threads $(MODEL_THREADS) $(RUMUR_FLAGS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c $(LDLIBS)
	$(BUILD)/$* > $(BUILD)/$*.out 2>&1 || { tail -60 $(BUILD)/$*.out; exit 1; }
	grep -E "[0-9]+ states, [0-9]+ rules fired" $(BUILD)/$*.out
	mv $(BUILD)/$*.out $@

# FAULT COPIES
# Each copy flips one switch and drops the covers that the fault makes unreachable. The
# segment copies run at 10 bytes to keep the liveness search short.
$(BUILD)/segment-%.m: segment.m $(BUILD)/.rumur
	grep -q '^  $*: ' $<
	sed -e '/^  $*: /{s/true/false/;t' -e 's/false/true/;}' -e '/^ *cover "/d' \
	    -e 's/^  STREAM_BYTES: .*/  STREAM_BYTES: 10;/' $< > $@

$(BUILD)/pipeline-%.m: pipeline.m $(BUILD)/.rumur
	grep -q '^  $*: ' $<
	sed -e '/^  $*: /{s/true/false/;t' -e 's/false/true/;}' -e '/^ *cover "/d' $< > $@

$(BUILD)/%.trace: $(BUILD)/%.m
	rumur $(FAULT_FLAGS) $(RUMUR_FLAGS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c $(LDLIBS)
	! $(BUILD)/$* > $(BUILD)/$*.out 2>&1
	grep -F '$(expect.$(lastword $(subst -, ,$*)))' $(BUILD)/$*.out
	mv $(BUILD)/$*.out $@

clean:
	rm -rf $(BUILD)
