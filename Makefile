# ==========================================================================
# Makefile : build, layout, sign-off and hand-off of Altmuhl-MF
# ==========================================================================

SHELL   := /bin/bash
ROOT    := $(abspath .)
THREADS ?= 8

# ==========================================================================
# Speed grade
# ==========================================================================

# GRADE=1300 builds the 1300 MHz grade in a build folder of its own, with
# its own sign-off configurations. Without it, release 1.0 is built.
GRADE  ?= 1200
GRADES := 1200 1300
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE), not one of $(GRADES))
endif

GRADE_NAME    := $(if $(filter 1200,$(GRADE)),,-$(GRADE))
BUILD         := $(ROOT)/build$(if $(GRADE_NAME),/grade$(GRADE_NAME))
ENGINE_CONFIG := signoff/mf_engine$(GRADE_NAME).toml
TOP_CONFIG    := signoff/altmuhl_mf$(GRADE_NAME).toml
export MF_GRADE := $(GRADE)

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

# Functional ECO 1 on the routed top
include flow/patch1.mk
include tools/patch1.mk

# Project checks beside sign-off
include checks/checks.mk
include checks/scan.mk
include checks/flat.mk
include checks/patch1.mk

# ==========================================================================
# Sign-off and hand-off
# ==========================================================================

# Both levels from the checkout to GDS, ECO 1 on the routed top, the
# sign-off command on each level and on the ECO's top, then the project's
# own checks. Every step runs, and the target fails if any of them failed.
.PHONY: signoff
signoff:
	$(MAKE) place-engine route-engine eco-engine views-engine
	$(MAKE) route-top eco-top
	$(MAKE) patch1-top
	status=0; \
	  $(SIGNOFF) run $(ENGINE_CONFIG) --out $(BUILD)/signoff/mf_engine.full || status=1; \
	  $(SIGNOFF) run $(TOP_CONFIG) --out $(BUILD)/signoff/altmuhl_mf.full || status=1; \
	  $(MAKE) checks || status=1; \
	  $(MAKE) ir-split || status=1; \
	  $(MAKE) ir-spread || status=1; \
	  $(MAKE) patch1-signoff || status=1; \
	  exit $$status
