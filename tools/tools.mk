SYNTH_THREADS := 8
PNR_THREADS := 8
EQUIV_THREADS := 8

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# SYNTHESIS
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) --run-record $(1).run.json $(TOOLS_DIR)synth.tcl

# Reference for the equivalence check: $(1) top, $(2) ports to drop, $(3) output file.
SYNTH_REFERENCE = $(SYNTH) ref --top $(1) $(foreach port,$(2),--remove-port $(port)) \
	$(foreach lib,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS),--lib $(lib)) \
	$(foreach define,$(SYNTH_DEFINES),-D $(define)) \
	--findings $(3).findings --threads $(SYNTH_THREADS) -o $(3) $(SYNTH_FILES)

# PLACE AND ROUTE
PNR := laypnr
PNR_RUN = $(PNR) -exit -no_init -threads $(PNR_THREADS)
PNR_HOOKS := $(TOOLS_DIR)pnr_hooks.tcl

# SIMULATION
SIM := poppy
SIM_RUN = $(SIM) sim

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config
EQUIV_RTL_JOB := $(TOOLS_DIR)eqcheck_rtl.job
EQUIV_GATES_JOB := $(TOOLS_DIR)eqcheck_gates.job
