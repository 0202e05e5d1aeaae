# FLOORPLAN AND PLACEMENT
# Each stage starts from the database of the stage before it, and runs again
# only when the content of its inputs changes: a stage's key is the hash of its
# scripts, its inputs and the key of the stage before.

PNR_DIR ?= $(BUILD_DIR)/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_NETLIST = $(PNR_DIR)/3_place.v
PNR_SDC ?= constraints/eqs_func.sdc
PYTHON ?= python3
IMAGE_TOOL ?= openroad

PNR_ENV = NETLIST=$(PNR_NETLIST) SDC=$(PNR_SDC) RESULTS=$(PNR_DIR) PNR_THREADS=$(PNR_THREADS) PNR_LEVEL=$(LEVEL) \
  $(if $(PNR_HOOKS),PNR_HOOKS=$(PNR_HOOKS))
SETUP_INPUTS = flow/setup.tcl flow/levels/$(LEVEL).tcl $(PNR_HOOKS)

FLOORPLAN_INPUTS = $(PNR_NETLIST) $(PNR_SDC) $(SETUP_INPUTS) flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl
PLACE_INPUTS = $(PNR_DIR)/2_floorplan.key $(PNR_SDC) $(SETUP_INPUTS) flow/scan.tcl flow/reports.tcl flow/place.tcl flow/image.tcl

# $(1) stage, $(2) inputs, $(3) script, $(4) commands after the script
define pnr_stage
	@mkdir -p $(PNR_DIR)
	@for input in $(2); do test -f $$input || { echo "$(1): $$input is missing"; exit 1; }; done
	@key=$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ -f $(PNR_DIR)/$(1).odb ] && [ "$$key" = "$$(cat $(PNR_DIR)/$(1).key 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(PNR_DIR)/$(1).key; \
	  echo "$(1): running, log in $(PNR_DIR)/$(1).log"; \
	  $(PNR_ENV) $(PNR_RUN) $(3) > $(PNR_DIR)/$(1).log 2>&1 || { tail -20 $(PNR_DIR)/$(1).log; exit 1; }; \
	  $(4) \
	  echo $$key > $(PNR_DIR)/$(1).key; \
	fi
endef

.PHONY: floorplan place
floorplan:
	$(call pnr_stage,2_floorplan,$(FLOORPLAN_INPUTS),flow/floorplan.tcl,\
	  grep -qx "queues $(LEVEL_QUEUES)" $(PNR_DIR)/floorplan.rpt \
	    || { echo "floorplan: $(PNR_DIR)/floorplan.rpt does not give the level's $(LEVEL_QUEUES) queues"; exit 1; };)

# The picture comes from the DEF, because the router's own database is not
# readable by the open tools.
place: floorplan
	$(call pnr_stage,3_place,$(PLACE_INPUTS),flow/place.tcl,\
	  QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PNR_DIR)/3_place.def IMAGE_FILE=$(abspath $(PNR_DIR))/place.png \
	    $(IMAGE_TOOL) -no_splash -exit flow/image.tcl > $(PNR_DIR)/image.log 2>&1 || exit 1; \
	  test -s $(PNR_DIR)/place.png || exit 1;)

# CLOCK TREE AND GLOBAL ROUTE
CTS_INPUTS = $(PNR_DIR)/3_place.key $(PNR_SDC) $(SETUP_INPUTS) flow/reports.tcl flow/cts.tcl
GROUTE_INPUTS = $(PNR_DIR)/4_cts.key $(PNR_SDC) $(SETUP_INPUTS) flow/reports.tcl flow/groute.tcl

.PHONY: cts groute
cts: place
	$(call pnr_stage,4_cts,$(CTS_INPUTS),flow/cts.tcl,)

groute: cts
	$(call pnr_stage,5_1_grt,$(GROUTE_INPUTS),flow/groute.tcl,)

# DETAILED ROUTE AND FILL
ROUTE_INPUTS = $(PNR_DIR)/5_1_grt.key $(PNR_SDC) $(SETUP_INPUTS) flow/reports.tcl flow/route.tcl
ECO_INPUTS = $(PNR_DIR)/5_2_route.key $(PNR_SDC) $(SETUP_INPUTS) flow/reports.tcl flow/eco.tcl
FINAL_INPUTS = $(PNR_DIR)/5_3_eco.key $(PNR_SDC) $(SETUP_INPUTS) flow/reports.tcl flow/final.tcl

.PHONY: route eco final
route: groute
	$(call pnr_stage,5_2_route,$(ROUTE_INPUTS),flow/route.tcl,)

# Repairs on the extracted routed layout, decap cells and a last detailed route.
eco: route
	$(call pnr_stage,5_3_eco,$(ECO_INPUTS),flow/eco.tcl,)

final: eco
	$(call pnr_stage,6_final,$(FINAL_INPUTS),flow/final.tcl,)

# CHECKS
.PHONY: check-no-256x256 check-floorplan check-vt check-scripts-selftest
check-no-256x256:
	$(PYTHON) scripts/check_no_256x256.py $(PNR_NETLIST) $(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.odb

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --first $(PNR_DIR)/3_1_global.def --placed $(PNR_DIR)/3_place.def --flow flow

check-vt:
	$(PYTHON) scripts/check_vt.py $(PNR_DIR)/3_place.def

# Each check must fail on its bad input, with the message that names the fault.
CHECK_CASES = tests/cases/checks
check-scripts-selftest:
	@$(PYTHON) scripts/check_no_256x256.py $(CHECK_CASES)/withdrawn_macro.def > $(PNR_DIR)-selftest.log 2>&1; \
	  test $$? -eq 1 && grep -q "instances of fakeram7_256x256" $(PNR_DIR)-selftest.log \
	  || { echo "check_no_256x256 passed a withdrawn macro"; exit 1; }
	@$(PYTHON) scripts/check_vt.py $(CHECK_CASES)/slvt_heavy.def > $(PNR_DIR)-selftest.log 2>&1; \
	  test $$? -eq 1 && grep -q "SLVT is 66.7% of instances" $(PNR_DIR)-selftest.log \
	  || { echo "check_vt passed two SLVT cells in three"; exit 1; }
	@$(PYTHON) scripts/check_floorplan.py --first $(CHECK_CASES)/square_outline.def \
	  --placed $(CHECK_CASES)/square_outline.def --flow $(CHECK_CASES)/flow_m9 > $(PNR_DIR)-selftest.log 2>&1; \
	  test $$? -eq 1 && grep -q "is 1.000:1, not 1.6:1" $(PNR_DIR)-selftest.log \
	  && grep -q "signal routing layers M2-M9" $(PNR_DIR)-selftest.log \
	  || { echo "check_floorplan passed a square outline or signals on M9"; exit 1; }
	@$(GDS_PYTHON) flow/gds.py $(CHECK_CASES)/missing_layout.def $(PNR_DIR)-selftest.gds > $(PNR_DIR)-selftest.log 2>&1; \
	  test $$? -eq 1 && grep -q "no layout for 1 of the DEF's masters: fakeram7_256x256" $(PNR_DIR)-selftest.log \
	  && grep -q "via VIA23_stale is defined in neither" $(PNR_DIR)-selftest.log \
	  || { echo "gds.py passed a master with no layout or an undefined via"; exit 1; }
	@MACRO_LEF_DIR=$(CHECK_CASES)/gds_views $(GDS_PYTHON) flow/gds.py $(CHECK_CASES)/gds_views/one_macro.def \
	  $(PNR_DIR)-selftest.gds > $(PNR_DIR)-selftest.log 2>&1; \
	  test $$? -eq 1 && grep -q "fakeram_256x128 is drawn empty in the GDS" $(PNR_DIR)-selftest.log \
	  || { echo "gds.py passed a macro that its view does not define"; exit 1; }
	@$(PYTHON) scripts/queue_count.py $(CHECK_CASES)/queues_24.v --expect 32 > $(PNR_DIR)-selftest.log 2>&1; \
	  test $$? -eq 1 && grep -q "has 24 queues, the level selects 32" $(PNR_DIR)-selftest.log \
	  || { echo "queue_count passed 24 queues for a level of 32"; exit 1; }
	@echo "check scripts fail on their bad inputs"

# RUN PICTURE
# The placement picture of a run record, reduced to 800 pixels for the README
# by ImageMagick (Debian package imagemagick).
RUN_PICTURE ?= runs/r04_place.png
.PHONY: picture
picture: place
	@command -v convert >/dev/null || { apt-get update && apt-get install -y imagemagick; }
	convert $(PNR_DIR)/place.png -resize 800x $(RUN_PICTURE)

# The README's picture of the final layout, 800 pixels wide.
README_PICTURE ?= runs/final_small.png
.PHONY: readme-picture
readme-picture:
	@test -s $(PNR_DIR)/final.png || { echo "readme-picture: run make final-picture first"; exit 1; }
	@command -v convert >/dev/null || { apt-get update && apt-get install -y imagemagick; }
	convert $(PNR_DIR)/final.png -resize 800x $(README_PICTURE)

# GDS
# KLayout streams the routed DEF with the kit's cell layouts. The stream runs
# again only when the DEF or the script changes.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_INPUTS = $(PNR_DIR)/6_final.def $(PNR_DIR)/fakeram_256x128.lef $(PNR_DIR)/fakeram7_256x32.lef flow/gds.py

.PHONY: gds final-picture
gds:
	@for input in $(GDS_INPUTS); do test -f $$input || { echo "gds: $$input is missing"; exit 1; }; done
	@key=$$(cat $(GDS_INPUTS) | sha256sum | cut -c1-64); \
	if [ -f $(PNR_DIR)/6_final.gds ] && [ "$$key" = "$$(cat $(PNR_DIR)/6_final_gds.key 2>/dev/null)" ]; then \
	  echo "gds: inputs unchanged"; \
	else \
	  rm -f $(PNR_DIR)/6_final_gds.key; \
	  echo "gds: streaming, log in $(PNR_DIR)/6_final_gds.log"; \
	  MACRO_LEF_DIR=$(PNR_DIR) $(GDS_PYTHON) flow/gds.py $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.gds > $(PNR_DIR)/6_final_gds.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/6_final_gds.log; exit 1; }; \
	  echo $$key > $(PNR_DIR)/6_final_gds.key; \
	fi

final-picture:
	@test -f $(PNR_DIR)/6_final.def || { echo "final-picture: $(PNR_DIR)/6_final.def is missing"; exit 1; }
	@rm -f $(PNR_DIR)/final.png
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PNR_DIR)/6_final.def IMAGE_FILE=$(abspath $(PNR_DIR))/final.png \
	  $(IMAGE_TOOL) -no_splash -exit flow/image.tcl > $(PNR_DIR)/final_image.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/final_image.log; exit 1; }
	@test -s $(PNR_DIR)/final.png || { echo "final-picture: no picture, log in $(PNR_DIR)/final_image.log"; exit 1; }
