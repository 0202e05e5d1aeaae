# HAND-OFF VIEWS
# Each corner's session loads only that corner's Liberty, and runs again only
# when the content of its inputs changes. The first corner's session also
# writes the abstract and the integration SDC.

VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_THREADS := 2
VIEW_CORNERS := ss ff
VIEWS_SDC ?= constraints/eqs_func.sdc
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
PYTHON ?= python3

# The Liberty library's name and the make command in each view's first line
# tell the levels apart.
VIEW_LIBRARY := $(if $(filter eqs,$(LEVEL)),eqs_top,$(LEVEL)_top)
VIEW_MAKE := make $(if $(filter eqs,$(LEVEL)),,LEVEL=$(LEVEL) )views
VIEW_INPUTS = $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.spef $(VIEWS_SDC) $(SETUP_INPUTS) flow/views.tcl
VIEW_COPIES = 6_final.v:eqs_top.v 6_final.spef:eqs_top.spef 6_final.gds:eqs_top.gds scan_chains.rpt:eqs_top_scan_chains.rpt
VIEW_COMMITTED_FILES = eqs_top.lef $(foreach corner,$(VIEW_CORNERS),eqs_top_$(corner).lib) eqs_top_pins.csv eqs_top_pins.tcl

# $(1) corner
define view_session
	@mkdir -p $(VIEWS_DIR)
	@for input in $(VIEW_INPUTS); do test -f $$input || { echo "views-$(1): $$input is missing"; exit 1; }; done
	@key=$$( (echo $(1) $(VIEW_LIBRARY) $(VIEW_MAKE); cat $(VIEW_INPUTS)) | sha256sum | cut -c1-64); \
	if [ -f $(VIEWS_DIR)/eqs_top_$(1).lib ] && [ "$$key" = "$$(cat $(VIEWS_DIR)/views_$(1).key 2>/dev/null)" ]; then \
	  echo "views-$(1): inputs unchanged"; \
	else \
	  rm -f $(VIEWS_DIR)/views_$(1).key; \
	  echo "views-$(1): running, log in $(VIEWS_DIR)/views_$(1).log"; \
	  NETLIST=$(PNR_DIR)/6_final.v SDC=$(VIEWS_SDC) RESULTS=$(PNR_DIR) VIEWS=$(VIEWS_DIR) VIEW_CORNER=$(1) \
	    VIEW_LIBRARY=$(VIEW_LIBRARY) VIEW_MAKE='$(VIEW_MAKE)' PNR_LEVEL=$(LEVEL) \
	    VIEW_ABSTRACT=$(if $(filter $(1),$(firstword $(VIEW_CORNERS))),1,0) PNR_THREADS=$(VIEWS_THREADS) \
	    $(if $(PNR_HOOKS),PNR_HOOKS=$(PNR_HOOKS)) \
	    $(PNR_RUN) flow/views.tcl > $(VIEWS_DIR)/views_$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$(1).log; exit 1; }; \
	  echo $$key > $(VIEWS_DIR)/views_$(1).key; \
	fi
endef

.PHONY: views $(addprefix views-,$(VIEW_CORNERS)) views-copies views-pin-order views-update
$(addprefix views-,$(VIEW_CORNERS)): PNR_THREADS = $(VIEWS_THREADS)
$(addprefix views-,$(VIEW_CORNERS)): views-%:
	$(call view_session,$*)

views-copies:
	@mkdir -p $(VIEWS_DIR)
	@for pair in $(VIEW_COPIES); do \
	  source=$(PNR_DIR)/$${pair%%:*}; target=$(VIEWS_DIR)/$${pair##*:}; \
	  test -f $$source || { echo "views: $$source is missing"; exit 1; }; \
	  cmp -s $$source $$target || cp $$source $$target || exit 1; \
	done

views-pin-order:
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON) scripts/pin_order.py $(PNR_DIR)/6_final.def --csv $(VIEWS_DIR)/eqs_top_pins.csv \
	  --tcl $(VIEWS_DIR)/eqs_top_pins.tcl --rst $(VIEWS_DIR)/pin_order.rst \
	  $(if $(filter eqs,$(LEVEL)),,--level $(LEVEL) --views $(VIEWS_COMMITTED))

views: $(addprefix views-,$(VIEW_CORNERS)) views-copies views-pin-order
	@for view in eqs_top.lef eqs_top.sdc $(foreach corner,$(VIEW_CORNERS),eqs_top_$(corner).lib eqs_top_$(corner)_ports.rpt); do \
	  test -s $(VIEWS_DIR)/$$view || { echo "views: $(VIEWS_DIR)/$$view was not written"; exit 1; }; \
	done
	@echo "views: hand-off views in $(VIEWS_DIR)"

# The committed views and the pin order table are renewed from the built ones.
views-update: views
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(addprefix $(VIEWS_DIR)/,$(VIEW_COMMITTED_FILES)) $(VIEWS_COMMITTED)/
	cp $(VIEWS_DIR)/pin_order.rst $(PIN_ORDER_DOC)

# VIEW CHECKS
# The committed pin order against the final DEF, then each model against the
# block's own port timing in the same session, and the abstract against the
# GDS. Every check runs even if one before it failed.
.PHONY: check-pin-order check-views check-views-selftest
check-pin-order:
	$(PYTHON) scripts/check_pin_order.py $(VIEWS_COMMITTED)/eqs_top_pins.csv $(PNR_DIR)/6_final.def \
	  --tcl $(VIEWS_COMMITTED)/eqs_top_pins.tcl $(if $(filter eqs,$(LEVEL)),,--level $(LEVEL))

check-views: views
	@failed=0; \
	for corner in $(VIEW_CORNERS); do \
	  $(PYTHON) scripts/check_views.py timing --lib $(VIEWS_DIR)/eqs_top_$$corner.lib \
	    --ports $(VIEWS_DIR)/eqs_top_$${corner}_ports.rpt || failed=1; \
	done; \
	$(GDS_PYTHON) scripts/check_views.py layout --lef $(VIEWS_DIR)/eqs_top.lef --gds $(VIEWS_DIR)/eqs_top.gds || failed=1; \
	test $$failed -eq 0

# Each check must fail on its bad input, with the message that names the fault.
VIEW_CASES = tests/cases/checks
check-views-selftest:
	@mkdir -p $(VIEWS_DIR)
	@$(PYTHON) scripts/check_pin_order.py $(VIEW_CASES)/pin_order/eqs_top_pins.csv $(VIEW_CASES)/pin_order/layout.def \
	  > $(VIEWS_DIR)/selftest.log 2>&1 \
	  || { cat $(VIEWS_DIR)/selftest.log; echo "check_pin_order failed a pin order equal to its DEF"; exit 1; }
	@$(PYTHON) scripts/check_pin_order.py $(VIEW_CASES)/pin_order/eqs_top_pins.csv $(VIEW_CASES)/pin_order/moved_pin.def \
	  > $(VIEWS_DIR)/selftest.log 2>&1; \
	  test $$? -eq 1 && grep -q "thru_out\[1\]: x_um committed 147.9000, layout 147.9960" $(VIEWS_DIR)/selftest.log \
	  && grep -q "thru_out\[1\] stands at x 147.9960 um and thru_in\[1\] at x 147.9000 um" $(VIEWS_DIR)/selftest.log \
	  || { echo "check_pin_order passed a moved pass-through pin"; exit 1; }
	@$(PYTHON) scripts/check_views.py timing --lib $(VIEW_CASES)/views/off_model.lib --ports $(VIEW_CASES)/views/off_ports.rpt \
	  > $(VIEWS_DIR)/selftest.log 2>&1; \
	  test $$? -eq 1 && grep -q "in_valid setup: model -121.22 ps, own -96.22 ps" $(VIEWS_DIR)/selftest.log \
	  && grep -q "eg_data\[0\] is in the own timing and not a pin of the model" $(VIEWS_DIR)/selftest.log \
	  || { echo "check_views passed a model 25 ps off the block's own setup"; exit 1; }
	@$(GDS_PYTHON) $(VIEW_CASES)/views/moved_pin_gds.py $(VIEWS_DIR)/selftest.gds > $(VIEWS_DIR)/selftest.log 2>&1 \
	  || { cat $(VIEWS_DIR)/selftest.log; echo "the bad GDS of the view check was not written"; exit 1; }
	@$(GDS_PYTHON) scripts/check_views.py layout --lef $(VIEW_CASES)/views/moved_pin.lef --gds $(VIEWS_DIR)/selftest.gds \
	  > $(VIEWS_DIR)/selftest.log 2>&1; \
	  test $$? -eq 1 && grep -q "in_valid: LEF \[('M4', (0, 10000, 84, 10024))\] nm, GDS \[('M4', (0, 10096, 84, 10120))\] nm" $(VIEWS_DIR)/selftest.log \
	  && grep -q "M7 has no obstruction over the whole outline" $(VIEWS_DIR)/selftest.log \
	  && grep -q "M9: 1 drawn shapes lie outside the LEF's pins and obstructions" $(VIEWS_DIR)/selftest.log \
	  || { echo "check_views passed a moved pin, an open M7 or a hidden M9 shape"; exit 1; }
	@echo "view checks fail on their bad inputs"
