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

# Views of both levels for chip integration
-include flow/handoff.mk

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
