# Ooty-EQS build: synthesis, layout, own checks and sign-off.
SHELL := /bin/bash
PYTHON ?= python3

include tools/tools.mk
include flow/synth.mk
include flow/pnr.mk
include flow/eqcheck.mk
include flow/checks.mk

SIGNOFF_CONFIG := signoff/eqs.toml

# SIGN-OFF GROUPS
.PHONY: lock bench early
lock:
	signoff lock

# The testbench runs on the RTL, with coverage, then its mutants; eight cores
# keep CI short.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/bench

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/3_place.def -j 4 --out build/signoff/early

# MODELS
.PHONY: model
model:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model/murphi

# CONTINUOUS INTEGRATION
# Each step stops the run on failure; the last line counts the steps.
CI_STEPS := bench fourstate synth place check-no-256x256 check-floorplan check-vt check-scripts-selftest scan-sim eqcheck early
.PHONY: ci
ci:
	@passed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "$$passed passed, 1 failed"; exit 1; }; \
	  passed=$$((passed + 1)); \
	done; \
	echo "$$passed passed, 0 failed"
