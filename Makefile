# Ooty-EQS build: synthesis, layout, own checks and sign-off.
SHELL := /bin/bash
PYTHON ?= python3

include flow/level.mk
include tools/tools.mk
include flow/synth.mk
include flow/pnr.mk
include tools/equiv.mk
include flow/checks.mk
include flow/views.mk

# SIGN-OFF GROUPS
.PHONY: lock bench early
lock:
	signoff lock

# The testbench runs on the RTL, with coverage, then its mutants; eight cores
# keep CI short.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD_DIR)/signoff/bench

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/3_place.def -j 4 --out $(BUILD_DIR)/signoff/early

# SIGN-OFF
# The level from the RTL to GDS, then the sign-off command and the project's
# own scripts on the final layout. Every step runs even if one before it
# failed, and the last line counts them. Outside CI.
SIGNOFF_STEPS := fourstate scan-sim-final check-no-256x256-final check-floorplan check-vt-final check-pin-order check-views signoff-run
.PHONY: signoff signoff-run scan-sim-final check-no-256x256-final check-vt-final
signoff:
	$(MAKE) --no-print-directory synth final gds final-picture
	$(MAKE) --no-print-directory -j2 views
	@failed=0; passed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# A release run adds SIGNOFF_FLAGS=--record (and --release once nothing is open).
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS)

scan-sim-final:
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(PNR_DIR)/6_final.v SCAN_DIR=$(BUILD_DIR)/scan_final

check-no-256x256-final:
	$(PYTHON) scripts/check_no_256x256.py $(PNR_NETLIST) $(PNR_DIR)/6_final.def

check-vt-final:
	$(PYTHON) scripts/check_vt.py $(PNR_DIR)/6_final.def

# MODELS
.PHONY: model
model:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model/murphi

# CONTINUOUS INTEGRATION
# Each level from its bench to the early check of its placed layout, then the
# self-tests of the own checks. Each step stops the run on failure; the last
# line counts the steps.
CI_LEVEL_STEPS := bench fourstate synth bench-level-selftest place check-no-256x256 check-floorplan check-vt scan-sim equiv early
CI_STEPS := $(foreach level,$(LEVELS),$(addprefix $(level):,$(CI_LEVEL_STEPS))) check-scripts-selftest check-views-selftest
.PHONY: ci
ci:
	@passed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  case $$step in *:*) level=$${step%%:*}; target=$${step#*:};; *) level=$(LEVEL); target=$$step;; esac; \
	  $(MAKE) --no-print-directory LEVEL=$$level $$target || { echo "$$passed passed, 1 failed"; exit 1; }; \
	  passed=$$((passed + 1)); \
	done; \
	echo "$$passed passed, 0 failed"
