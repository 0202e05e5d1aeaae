RUMUR ?= rumur
CC = gcc
CFLAGS = -O2 -mcx16
THREADS = 4
TIME_LIMIT = 300
BUILD ?= ../../build/model

MODELS = qmgr_msg qmgr_pipe

# An idle cycle of an empty pipeline repeats its state, so the pipeline model
# reports only states without a successor, and its liveness property covers
# the rest.
qmgr_msg_DEADLOCK = stuttering
qmgr_pipe_DEADLOCK = stuck

.PHONY: all $(MODELS)
all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run that finds an error, crashes or passes the time limit fails.
$(MODELS): %: $(BUILD)/%.bin
	@echo "checking $@"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || { tail -n 60 $(BUILD)/$@.log; echo "$@: FAILED, log in $(BUILD)/$@.log"; exit 1; }
	@grep -q "No error found" $(BUILD)/$@.log || { echo "$@: no verdict"; exit 1; }
	@grep -A2 "State Space Explored" $(BUILD)/$@.log | tail -n 1

.PRECIOUS: $(BUILD)/%.c $(BUILD)/%.bin

.PHONY: clean
clean:
	rm -rf $(BUILD)
