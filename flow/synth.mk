# SETTINGS
SYNTH_TOP := eqs_top
SYNTH_DEFINES := $(DESIGN_DEFINES)
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_SDC := constraints/eqs_func.sdc
SYNTH_SDC_DIR := /opt/signoff
PYTHON ?= python3
SYNTH_FILES ?= $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

# LIBRARIES
# Slow corner, LVT first since the first library names the flip-flops, then SLVT.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SYNTH_VTS := LVT SLVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS),\
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib

# Cells that synthesis must not choose. The fractional drives (xp, x1p) and the scan flip-flops
# stay barred as in the platform's own flow, since scan flip-flops are swapped in after the
# floorplan. DFFHQx4, DFFLQx4 and the set-reset flip-flop have no scan twin. The RTL holds no
# latch, so latches are barred too. The 256x256 macro is withdrawn.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* fakeram7_256x256
SYNTH_CLOCK_GATE := ICG*

SYNTH_ENV = SYNTH_TOP='$(SYNTH_TOP)' SYNTH_OUT='$(SYNTH_DIR)' SYNTH_THREADS='$(SYNTH_THREADS)' \
	SYNTH_FILES='$(SYNTH_FILES)' SYNTH_DEFINES='$(SYNTH_DEFINES)' SYNTH_LIBS='$(SYNTH_LIBS)' \
	SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' SYNTH_SDC='$(SYNTH_SDC)' SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)'

# INPUT HASH
# The stamp is rewritten only when the content of an input or a setting changes, so synthesis
# reruns on edits and not on touched files.
SYNTH_INPUTS = $(SYNTH_FILES) $(SYNTH_SDC) $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) $(TOOLS_DIR)synth.tcl $(TOOLS_DIR)tools.mk

$(SYNTH_DIR)/inputs.sha256: FORCE
	@test -n "$(SYNTH_FILES)" || { echo "synth: no RTL files (is $(DESIGN_JSON) there?)"; exit 1; }
	@mkdir -p $(@D)
	@{ echo "$(SYNTH_ENV)" | sha256sum; sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@rm -f $@
	@echo "synth: $(SYNTH_TOP) of level $(LEVEL) ($(SYNTH_DEFINES)) into $(SYNTH_DIR)"
	@$(SYNTH_ENV) $(call SYNTH_RUN,$(SYNTH_DIR)/synth) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@queues=$$($(PYTHON) scripts/queue_count.py $(SYNTH_DIR)/$(SYNTH_TOP).v --expect $(LEVEL_QUEUES)) \
		|| { rm -f $@; exit 1; }; \
		printf "%-24s %s\n" level $(LEVEL) "queues (netlist)" "$${queues#queues }" >> $(SYNTH_DIR)/summary.txt
	@cat $(SYNTH_DIR)/summary.txt

FORCE:

.PHONY: synth FORCE
synth: $(SYNTH_NETLIST)
