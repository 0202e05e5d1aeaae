# LEVEL
# The level that a make run builds: eqs (24 queues, release 1.0) by default, or
# eqs32 (32 queues), for example `make LEVEL=eqs32 place`. Each level has its
# own design description, which selects the queue count for synthesis, the
# simulator, the bench and the sign-off command, its own sign-off configuration,
# build folder and committed views. eqs keeps the folders of its release.
LEVELS := eqs eqs32
LEVEL ?= eqs
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL=$(LEVEL) is none of $(LEVELS))
endif
PYTHON ?= python3

ifeq ($(LEVEL),eqs)
DESIGN_JSON := design.json
BUILD_DIR := build
VIEWS_COMMITTED := views
PIN_ORDER_DOC := doc/pin_order.rst
else
DESIGN_JSON := designs/$(LEVEL).json
BUILD_DIR := build/$(LEVEL)
VIEWS_COMMITTED := views/$(LEVEL)
PIN_ORDER_DOC := doc/pin_order_$(LEVEL).rst
endif
SIGNOFF_CONFIG := signoff/$(LEVEL).toml

# The design description's defines, NAME=VALUE each, for every tool that reads
# the RTL, and the queue count that they select.
DESIGN_DEFINES := $(shell $(PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])).get("defines") or {}; print(" ".join(f"{k}={v}" for k,v in d.items()))' $(DESIGN_JSON) 2>/dev/null)
LEVEL_QUEUES := $(patsubst EQS_NUM_QUEUES=%,%,$(filter EQS_NUM_QUEUES=%,$(DESIGN_DEFINES)))
ifeq ($(LEVEL_QUEUES),)
$(error $(DESIGN_JSON) defines no EQS_NUM_QUEUES)
endif
