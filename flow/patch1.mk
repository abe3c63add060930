# ==========================================================================
# patch1.mk : functional ECO 1 on the routed top level
# ==========================================================================

# Each grade's ECO starts from that grade's routed top as make rebuilds it
# with the released scripts. The released RTL and testbench stay as they
# are: the patches in eco/ are applied to a copy in the build folder.
PATCH1_BUILD   := $(BUILD)/patch1
PATCH1_SRC     := $(PATCH1_BUILD)/src
PATCH1_LAYOUT  := $(PATCH1_BUILD)/layout
PATCH1_CONFIG  := signoff/altmuhl_mf$(GRADE_NAME)-patch1.toml
PATCH1_START   := $(BUILD)/altmuhl_mf/eco/altmuhl_mf.odb
PATCH1_THREADS ?= 4
PATCH1_PATCHES := $(sort $(wildcard eco/*.patch))
PATCH1_RUNS    := +test=stall_flags,snapshot_cut

# Build folder as the project root names it, for the design file
PATCH1_REL := $(patsubst $(ROOT)/%,%,$(PATCH1_SRC))

.PHONY: patch1-sources patch1-synth patch1-layout patch1-top patch1-equiv patch1-bench
.PHONY: patch1-flat patch1-scan patch1-xcheck patch1-checks patch1-signoff

# ==========================================================================
# Patched sources
# ==========================================================================

# Released sources, the patches and the design file that they extend
PATCH1_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/checks/*.sv) \
	$(wildcard tb/models/*.sv)) designs/altmuhl_mf.json $(PATCH1_PATCHES) \
	flow/patch1.mk scripts/patch_design.py

$(eval $(call content_stamp,$(PATCH1_SRC)/inputs.sha,$(PATCH1_SOURCE_INPUTS),$(GRADE)))

$(PATCH1_SRC)/altmuhl_mf.json: $(PATCH1_SRC)/inputs.sha
	rm -rf $(PATCH1_SRC)/rtl $(PATCH1_SRC)/tb
	cp -r rtl tb $(PATCH1_SRC)/
	for patch in $(PATCH1_PATCHES); do \
	  test -s $$patch || continue; \
	  patch -d $(PATCH1_SRC) -p1 --no-backup-if-mismatch --forward -s < $$patch || exit 1; \
	done
	$(PYTHON) -B scripts/patch_design.py --design designs/altmuhl_mf.json \
	  --sources $(PATCH1_REL) $(addprefix --run ,$(PATCH1_RUNS)) -o $@

patch1-sources: $(PATCH1_SRC)/altmuhl_mf.json

PATCH1_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(PATCH1_SRC)/altmuhl_mf.json 2> /dev/null)

# ==========================================================================
# ECO stage on the routed top
# ==========================================================================

# The patched netlist's cones of the changed and new registers are copied
# into the routed database, dead gates are swept, new cells are placed
# around locked neighbours and routed incrementally, and new flops join
# existing scan chains.
PATCH1_LAYOUT_INPUTS := $(PATCH1_START) $(PATCH1_BUILD)/synth/altmuhl_mf.v \
	$(PATCH1_BUILD)/synth/changed.txt flow/patch1.tcl flow/patch1.mk scripts/patch_cones.py \
	scripts/cell_models.py $(PATCH1_START:.odb=.v) $(BUILD)/altmuhl_mf/synth/altmuhl_mf.v \
	$(TOP_SDC) $(TOP_ENGINE_VIEWS)
PATCH1_SETTINGS = $(PATCH1_THREADS) $(TOP_DONT_USE) $(TOP_ECO_HOLD_MARGIN)

# The routed top comes from the released post-route stage, which make
# brings up to date first
$(PATCH1_START): $(TOP_BUILD)/eco/altmuhl_mf.gds ;

$(eval $(call content_stamp,$(PATCH1_LAYOUT)/inputs.sha,$(PATCH1_LAYOUT_INPUTS),$(PATCH1_SETTINGS)))
$(PATCH1_LAYOUT)/inputs.sha: $(PATCH1_START) $(PATCH1_BUILD)/synth/changed.txt

$(PATCH1_LAYOUT)/altmuhl_mf.odb: $(PATCH1_LAYOUT)/inputs.sha
	mkdir -p $(PATCH1_LAYOUT)
	cd $(PATCH1_LAYOUT) && rm -f altmuhl_mf.* patch1.rpt cones.tcl
	$(PYTHON) -B scripts/patch_cones.py --netlist $(PATCH1_BUILD)/synth/altmuhl_mf.v \
	  --released $(BUILD)/altmuhl_mf/synth/altmuhl_mf.v --start $(PATCH1_START:.odb=.v) \
	  $(addprefix --lib ,$(CHECK_LIBS)) \
	  --changed $(PATCH1_BUILD)/synth/changed.txt --out $(PATCH1_LAYOUT)/cones.tcl \
	  | tee $(PATCH1_LAYOUT)/cones.txt
	cd $(PATCH1_LAYOUT) && PATCH_DB=$(PATCH1_START) PATCH_CONES=cones.tcl PATCH_OUT=. \
	  PATCH_SDC=$(TOP_SDC) PATCH_PLATFORM=$(TOP_PLATFORM) PATCH_THREADS=$(PATCH1_THREADS) \
	  PATCH_MACRO_LIBS_slow=$(TOP_VIEWS)/mf_engine_slow.lib PATCH_MACRO_LIBS_fast=$(TOP_VIEWS)/mf_engine_fast.lib \
	  PATCH_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) PATCH_DONT_USE="$(TOP_DONT_USE)" PATCH_LAYERS=M2-M7 \
	  $(PNR_EXE) -no_init -threads $(PATCH1_THREADS) -exit $(ROOT)/flow/patch1.tcl > patch1.log 2>&1 \
	  || { tail -30 patch1.log; rm -f altmuhl_mf.odb; exit 1; }
	grep -v '^patch1:   ' $(PATCH1_LAYOUT)/patch1.rpt

patch1-layout: $(PATCH1_LAYOUT)/altmuhl_mf.odb

# GDS merged with the engines' by the flow, as a variant of its own, then
# the stage's timing at both corners with the routed stages' report
PATCH1_RESULTS := $(TOP_ORFS)/results/asap7/altmuhl_mf/patch1

$(PATCH1_LAYOUT)/altmuhl_mf.gds: $(PATCH1_LAYOUT)/altmuhl_mf.odb $(TOP_ENGINE_GDS)
	rm -rf $(PATCH1_RESULTS)
	mkdir -p $(PATCH1_RESULTS) $(TOP_ORFS)/logs/asap7/altmuhl_mf/patch1
	cp $(PATCH1_LAYOUT)/altmuhl_mf.def $(PATCH1_RESULTS)/6_final.def
	cp $(PATCH1_LAYOUT)/altmuhl_mf.odb $(PATCH1_RESULTS)/6_final.odb
	$(TOP_FLOW) FLOW_VARIANT=patch1 do-gds
	cp $(BUILD)/altmuhl_mf/route/altmuhl_mf.sdc $(PATCH1_LAYOUT)/altmuhl_mf.sdc
	cd $(PATCH1_LAYOUT) && for corner in slow fast; do \
	  TOP_DB=altmuhl_mf.odb TOP_STAGE=eco TOP_SDC_FILE=$(TOP_SDC) TOP_CORNER=$$corner \
	  TOP_PLATFORM=$(TOP_PLATFORM) TOP_VIEWS=$(TOP_VIEWS) \
	    $(PNR_EXE) -no_init -threads $(PATCH1_THREADS) -exit $(TOP_DIR)/report.tcl > report_$$corner.log 2>&1 \
	    || { tail -20 report_$$corner.log; exit 1; }; \
	  grep -E '^(report|worst|utilization|clock)' report_$$corner.log; \
	done
	cp $(PATCH1_RESULTS)/6_final.gds $@

patch1-top: $(PATCH1_LAYOUT)/altmuhl_mf.gds

# Hand-off views of the ECO's top, written by the released view scripts
# from the ECO's layout into a folder of their own; the engines' views are
# written again from their unchanged databases. patch1-handoff-views starts
# no layout step.
.PHONY: patch1-handoff patch1-handoff-views
patch1-handoff:
	$(MAKE) patch1-top
	$(MAKE) patch1-handoff-views

patch1-handoff-views:
	$(MAKE) handoff-views HANDOFF=$(PATCH1_BUILD)/handoff HANDOFF_TOP_DIR=$(PATCH1_LAYOUT)

# ==========================================================================
# Frozen table
# ==========================================================================

# The sign-off configuration includes the list of the cells that the stage
# removed. make patch1-frozen writes it into signoff/, and patch1-frozen-check
# fails where the committed list differs from the stage's.
PATCH1_FROZEN := signoff/altmuhl_mf$(GRADE_NAME)-patch1.frozen.toml
PATCH1_START_DEF := $$build/altmuhl_mf/eco/altmuhl_mf.def

$(PATCH1_LAYOUT)/frozen.toml: $(PATCH1_LAYOUT)/altmuhl_mf.odb scripts/patch_frozen.py
	$(PYTHON) -B scripts/patch_frozen.py --report $(PATCH1_LAYOUT)/patch1.rpt --start '$(PATCH1_START_DEF)' \
	  --name $(notdir $(PATCH1_FROZEN)) -o $@

.PHONY: patch1-frozen patch1-frozen-check
patch1-frozen: $(PATCH1_LAYOUT)/frozen.toml
	cp $< $(PATCH1_FROZEN)

patch1-frozen-check: $(PATCH1_LAYOUT)/frozen.toml
	@cmp -s $< $(PATCH1_FROZEN) \
	  || { echo "patch1: $(PATCH1_FROZEN) differs from the stage's list in $<"; diff $(PATCH1_FROZEN) $< | head -20; exit 1; }
	@echo "patch1: $(PATCH1_FROZEN) matches the stage"
