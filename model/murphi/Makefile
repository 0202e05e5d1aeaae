RUMUR ?= rumur
CC = gcc
CFLAGS = -O2 -mcx16
THREADS = 4
TIME_LIMIT = 300
BUILD ?= ../../build/model

MODELS = qmgr_msg qmgr_pipe

# A state whose every rule leads back to itself is a deadlock. The pipeline
# model's idle cycle is always enabled, so only this form of the check can
# fire there.
DEADLOCK = stuttering

.PHONY: all $(MODELS)
all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $(DEADLOCK) --output $@ $<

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
