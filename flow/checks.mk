# OWN SIMULATIONS
# A four-state run of the RTL through both resets, and a shift through every
# scan chain of the placed netlist. The sign-off command makes neither.
include $(TOOLS_DIR)sim.mk

CHECK_MODELS := $(wildcard tests/models/*.sv)
# The level's selection, as the simulator's defines.
RTL_DEFINES = $(foreach define,$(DESIGN_DEFINES),-D $(define))

# FOUR-STATE RESET
# Both resets fall together and are held for exactly their minimum length:
# presetn for 4 pclk cycles and rst_n until 4 pclk cycles after presetn fell,
# which is 36 clk cycles. FOURSTATE_ARGS passes plusargs to the testbench.
FOURSTATE_DIR := $(BUILD_DIR)/fourstate
FOURSTATE_SEEDS := 1 2 3
FOURSTATE_ARGS ?=
FOURSTATE_FILES = $(CHECK_MODELS) $(SYNTH_FILES) tests/fourstate/eqs_reset_tb.sv

.PHONY: fourstate
fourstate:
	@test -n "$(SYNTH_FILES)" || { echo "fourstate: no RTL files (is $(DESIGN_JSON) there?)"; exit 1; }
	@mkdir -p $(FOURSTATE_DIR)
	@for seed in $(FOURSTATE_SEEDS); do \
	  log=$(FOURSTATE_DIR)/seed$$seed.log; \
	  $(call SIM_CHECK,$$seed,eqs_reset_tb) $(RTL_DEFINES) $(FOURSTATE_FILES) $(FOURSTATE_ARGS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "^FOURSTATE PASS" $$log; then \
	    grep -E "reset fell|FOURSTATE|packets left|APB (read|write|access)" $$log | head -15; \
	    echo "fourstate: seed $$seed failed (exit $$status), log in $$log"; \
	    exit 1; \
	  fi; \
	  echo "fourstate: seed $$seed: $$(grep "^FOURSTATE PASS" $$log)"; \
	done

# SCAN SHIFT
# The cell models are generated from the same Liberty files as synthesis.
SCAN_DIR ?= $(BUILD_DIR)/scan
SCAN_NETLIST ?= $(PNR_DIR)/3_place.v
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.rpt
SCAN_SEED := 1

.PHONY: scan-sim
scan-sim: place
	@for input in $(SCAN_NETLIST) $(SCAN_CHAINS); do test -f $$input || { echo "scan-sim: $$input is missing"; exit 1; }; done
	@mkdir -p $(SCAN_DIR)
	@$(PYTHON) tests/scan/cell_models.py --netlist $(SCAN_NETLIST) --defined $(CHECK_MODELS) \
	  --out $(SCAN_DIR)/cells.v $(SYNTH_LIBS)
	@log=$(SCAN_DIR)/scan.log; \
	$(call SIM_CHECK,$(SCAN_SEED),eqs_scan_tb) $(SCAN_DIR)/cells.v $(CHECK_MODELS) $(SCAN_NETLIST) \
	  tests/scan/eqs_scan_tb.sv +chains=$(SCAN_CHAINS) > $$log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "^SCAN PASS" $$log; then \
	  grep -E "chain [0-9]|SCAN" $$log | head -20; \
	  echo "scan-sim: failed (exit $$status), log in $$log"; \
	  exit 1; \
	fi; \
	echo "scan-sim: $$(grep "^SCAN PASS" $$log)"

# BENCH LEVEL CHECK
# The bench stops at its first ID read when the design's queue count is not
# the one that the level's bench description expects. Here the RTL, and then
# the level's synthesized netlist, run under the expectation of another count
# (32 for a level of 24 queues, else 24), and each run must fail with the
# bench's message: a selection that missed an elaboration cannot pass.
BENCH_LEVEL_DIR := $(BUILD_DIR)/bench_level
BENCH_FILES = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
BENCH_OTHER_QUEUES = $(if $(filter 24,$(LEVEL_QUEUES)),32,24)
BENCH_LEVEL_MESSAGE = ID reads 0x455153$(shell printf %02x $(LEVEL_QUEUES)): $(LEVEL_QUEUES) queues, the level expects $(BENCH_OTHER_QUEUES)

# $(1) name, $(2) design files and defines
define bench_level_run
	@mkdir -p $(BENCH_LEVEL_DIR)
	@log=$(BENCH_LEVEL_DIR)/$(1).log; \
	$(call SIM_CHECK,1,eqs_tb) -D EQS_TB_QUEUES=$(BENCH_OTHER_QUEUES) $(2) $(BENCH_FILES) +test=registers > $$log 2>&1; \
	if grep -q "^BENCH FAIL" $$log && grep -q "$(BENCH_LEVEL_MESSAGE)" $$log && ! grep -q "^BENCH PASS" $$log; then \
	  echo "bench-level: $(1) at $(LEVEL_QUEUES) queues fails when $(BENCH_OTHER_QUEUES) are expected"; \
	else \
	  tail -5 $$log; echo "bench-level: $(1) did not fail with '$(BENCH_LEVEL_MESSAGE)', log in $$log"; exit 1; \
	fi
endef

.PHONY: bench-level-selftest
bench-level-selftest: synth
	$(call bench_level_run,rtl,$(RTL_DEFINES) $(CHECK_MODELS) $(SYNTH_FILES))
	@$(PYTHON) tests/scan/cell_models.py --netlist $(SYNTH_NETLIST) --defined $(CHECK_MODELS) \
	  --out $(BENCH_LEVEL_DIR)/cells.v $(SYNTH_LIBS)
	$(call bench_level_run,netlist,$(BENCH_LEVEL_DIR)/cells.v $(CHECK_MODELS) $(SYNTH_NETLIST))
