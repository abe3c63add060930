# ==========================================================================
# Makefile : build, layout, sign-off and hand-off of Altmuhl-MF
# ==========================================================================

SHELL   := /bin/bash
ROOT    := $(abspath .)
BUILD   := $(ROOT)/build
THREADS ?= 8

.PHONY: all
all: place

# Tool commands and their recipes
include tools/tools.mk
include tools/checks_sim.mk

# Layout flows of the two levels
-include flow/engine/engine.mk
-include flow/top/top.mk

# Project checks beside sign-off
include checks/checks.mk
include checks/scan.mk
include checks/flat.mk

# ==========================================================================
# Sign-off and hand-off
# ==========================================================================

# Both levels from the checkout to GDS, the sign-off command on each level,
# then the project's own checks. Every step runs, and the target fails if
# any of them failed.
.PHONY: signoff
signoff:
	$(MAKE) place-engine route-engine eco-engine views-engine
	$(MAKE) route-top eco-top
	status=0; \
	  $(SIGNOFF) run signoff/mf_engine.toml --out $(BUILD)/signoff/mf_engine.full || status=1; \
	  $(SIGNOFF) run signoff/altmuhl_mf.toml --out $(BUILD)/signoff/altmuhl_mf.full || status=1; \
	  $(MAKE) checks || status=1; \
	  $(MAKE) ir-split || status=1; \
	  $(MAKE) ir-spread || status=1; \
	  exit $$status

# Views for chip integration: GDS, LEF, Liberty, netlists, SPEF and SDC of
# both levels, the engine port budgets and the south-edge pin order
HANDOFF := $(BUILD)/handoff

.PHONY: handoff
handoff: eco-engine views-engine eco-top
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/mf_engine $(HANDOFF)/altmuhl_mf
	cp $(BUILD)/mf_engine/route/mf_engine.gds $(BUILD)/mf_engine/route/mf_engine.v \
	  $(BUILD)/mf_engine/route/mf_engine_slow.spef $(BUILD)/mf_engine/views/mf_engine.lef \
	  $(BUILD)/mf_engine/views/mf_engine_slow.lib $(BUILD)/mf_engine/views/mf_engine_typical.lib \
	  $(BUILD)/mf_engine/views/mf_engine_fast.lib constraints/mf_engine.sdc \
	  signoff/mf_engine.toml $(HANDOFF)/mf_engine/
	cp $(BUILD)/altmuhl_mf/route/altmuhl_mf.gds $(BUILD)/altmuhl_mf/route/altmuhl_mf.v \
	  $(BUILD)/altmuhl_mf/route/altmuhl_mf_slow.spef $(BUILD)/altmuhl_mf/route/altmuhl_mf_fast.spef \
	  constraints/altmuhl_mf.sdc $(HANDOFF)/altmuhl_mf/
	$(PYTHON) scripts/pin_order.py $(BUILD)/altmuhl_mf/route/altmuhl_mf.def > $(HANDOFF)/altmuhl_mf/south_pins.txt
