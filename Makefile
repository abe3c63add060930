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
