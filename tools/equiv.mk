# SETTINGS
# The flow's last netlist is proved equal to the RTL in two steps: the RTL against the
# synthesized netlist, with the synthesis stages as hints, and that netlist against the last one,
# register by register. The layout's fragment points EQUIV_NETLIST at its own netlist.
EQUIV_DIR := $(BUILD_DIR)/equiv
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_CLOCKS := clk pclk
EQUIV_WALL_S := 1800

# Scan is compared in functional mode only: scan_en is held at 0, and scan_out, which shows
# only the chains, is taken off every design.
EQUIV_CONSTANTS := scan_en=0
EQUIV_DROPPED_PORTS := scan_out

comma := ,
empty :=
space := $(empty) $(empty)
join_comma = $(subst $(space),$(comma)$(space),$(strip $(1)))

EQUIV_ENV = $(SYNTH_TOP) $(SYNTH_DEFINES) $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) $(EQUIV_DROPPED_PORTS)
EQUIV_DROP = $(PYTHON) flow/drop_ports.py $(1) $(2) $(SYNTH_TOP) $(EQUIV_DROPPED_PORTS)

# The checker refuses paths through links and inputs in its own folder, so each step runs in
# the resolved folder with its inputs in in/. A pass is stamped with the hash of what it
# proved, and only a change of that content runs the step again.
# $(1) folder, $(2) job template
define equiv_run
	@set -e; \
	run=$$(realpath $(1)); \
	sed -e 's|@TOP@|$(SYNTH_TOP)|g' \
		-e "s|@LIBS@|$(call join_comma,$(foreach lib,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS),'$(lib)'))|" \
		-e 's|@CLOCKS@|$(call join_comma,$(EQUIV_CLOCKS))|' \
		-e 's|@CONSTANTS@|$(subst =,: ,$(call join_comma,$(EQUIV_CONSTANTS)))|' \
		-e 's|@THREADS@|$(EQUIV_THREADS)|' \
		-e 's|@WALL@|$(EQUIV_WALL_S)|' \
		$(2) > $$run/job.yaml; \
	proved=$$(cat $$run/in/*.v $$run/job.yaml | sha256sum); \
	if [ -f $$run/pass.sha256 ] && [ "$$proved" = "$$(cat $$run/pass.sha256)" ]; then \
		echo "equiv: $(1) passed before, unchanged"; exit 0; \
	fi; \
	rm -f $$run/pass.sha256; \
	status=0; \
	(cd $$run && $(EQUIV_RUN) job.yaml > equiv.out 2>&1) || status=$$?; \
	grep -h "Verdict" $$run/equiv.out || tail -5 $$run/equiv.out; \
	test $$status -eq 0 || { echo "equiv: $(1) failed with exit $$status"; exit 1; }; \
	echo "$$proved" > $$run/pass.sha256
endef

# REFERENCE
$(EQUIV_DIR)/reference.sha256: FORCE
	@test -n "$(SYNTH_FILES)" || { echo "equiv: no RTL files (is $(DESIGN_JSON) there?)"; exit 1; }
	@mkdir -p $(EQUIV_DIR)/rtl/in
	@{ echo "$(EQUIV_ENV)" | sha256sum; sha256sum $(SYNTH_FILES) $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) $(TOOLS_DIR)tools.mk; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(EQUIV_DIR)/rtl/in/ref.v: $(EQUIV_DIR)/reference.sha256
	@rm -f $@
	@$(call SYNTH_REFERENCE,$(SYNTH_TOP),$(EQUIV_DROPPED_PORTS),$@) > $(EQUIV_DIR)/reference.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }

# RTL AGAINST SYNTHESIS
.PHONY: equiv equiv-rtl equiv-gates
equiv-rtl: $(EQUIV_DIR)/rtl/in/ref.v $(SYNTH_NETLIST)
	@echo "equiv: RTL against $(SYNTH_NETLIST)"
	@$(call EQUIV_DROP,$(SYNTH_NETLIST),$(EQUIV_DIR)/rtl/in/net.v)
	@rm -rf $(EQUIV_DIR)/rtl/in/stages
	@cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/rtl/in/stages
	$(call equiv_run,$(EQUIV_DIR)/rtl,$(EQUIV_RTL_JOB))

# SYNTHESIS AGAINST THE LAST NETLIST
equiv-gates: equiv-rtl $(EQUIV_NETLIST)
	@echo "equiv: $(SYNTH_NETLIST) against $(EQUIV_NETLIST)"
	@mkdir -p $(EQUIV_DIR)/gates/in
	@$(call EQUIV_DROP,$(SYNTH_NETLIST),$(EQUIV_DIR)/gates/in/golden.v)
	@$(call EQUIV_DROP,$(EQUIV_NETLIST),$(EQUIV_DIR)/gates/in/net.v)
	$(call equiv_run,$(EQUIV_DIR)/gates,$(EQUIV_GATES_JOB))

equiv: $(if $(filter-out $(SYNTH_NETLIST),$(EQUIV_NETLIST)),equiv-gates,equiv-rtl)
