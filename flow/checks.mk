# OWN SIMULATIONS
# A four-state run of the RTL through both resets, and a shift through every
# scan chain of the placed netlist. The sign-off command makes neither.
include $(TOOLS_DIR)sim.mk

CHECK_MODELS := $(wildcard tests/models/*.sv)

# FOUR-STATE RESET
# Both resets fall together and are held for exactly their minimum length:
# presetn for 4 pclk cycles and rst_n until 4 pclk cycles after presetn fell,
# which is 36 clk cycles. FOURSTATE_ARGS passes plusargs to the testbench.
FOURSTATE_DIR := build/fourstate
FOURSTATE_SEEDS := 1 2 3
FOURSTATE_ARGS ?=
FOURSTATE_FILES = $(CHECK_MODELS) $(SYNTH_FILES) tests/fourstate/eqs_reset_tb.sv

.PHONY: fourstate
fourstate:
	@test -n "$(SYNTH_FILES)" || { echo "fourstate: no RTL files (is $(DESIGN_JSON) there?)"; exit 1; }
	@mkdir -p $(FOURSTATE_DIR)
	@for seed in $(FOURSTATE_SEEDS); do \
	  log=$(FOURSTATE_DIR)/seed$$seed.log; \
	  $(call SIM_CHECK,$$seed,eqs_reset_tb) $(FOURSTATE_FILES) $(FOURSTATE_ARGS) > $$log 2>&1; \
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
SCAN_DIR := build/scan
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
