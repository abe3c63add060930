# ==========================================================================
# engine.mk : layout stages of the mf_engine partition
# ==========================================================================

ROOT                ?= $(abspath .)
BUILD               ?= $(ROOT)/build
FLOW_HOME           ?= /opt/orfs/flow
PYTHON              ?= python3

ENGINE_DIR          := $(ROOT)/flow/engine
ENGINE_BUILD        := $(BUILD)/mf_engine
ENGINE_ORFS         := $(ENGINE_BUILD)/orfs
ENGINE_RESULTS      := $(ENGINE_ORFS)/results/asap7/mf_engine/base
ENGINE_SYNTH_NETLIST ?= $(ENGINE_BUILD)/synth/mf_engine.v
ENGINE_SDC          ?= $(ROOT)/constraints/mf_engine.sdc
ENGINE_THREADS      ?= 4
ENGINE_VIEW_STAGE   ?= eco
ENGINE_PLATFORM     := $(FLOW_HOME)/platforms/asap7
ENGINE_PICTURE      := $(ROOT)/doc/images/mf_engine_placed$(GRADE_NAME).png

# The platform sets its own list of cells to avoid, so the flow gets this
# one on its command line. DFFHQx4 has no scan twin, and the scan flops are
# kept out of repair.
ENGINE_DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# The flow's stages run one after another, also under make -j.
ENGINE_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ENGINE_DIR)/config.mk \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(ENGINE_ORFS) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(ENGINE_THREADS) \
	ENGINE_SYNTH_NETLIST=$(ENGINE_SYNTH_NETLIST) \
	ENGINE_SDC=$(ENGINE_SDC) \
	ENGINE_FLOORPLAN_DIR=$(ENGINE_BUILD)/floorplan \
	DONT_USE_CELLS="$(ENGINE_DONT_USE)"

# A stage's stamp holds the hash of its inputs and is rewritten only when
# that changes, so later stages follow content, not file dates.
define engine_stamp
	@mkdir -p $(dir $(1))
	@sum=$$(cat $(2) | sha256sum | cut -c1-32); \
	  if [ "$$sum" != "$$(cat $(1) 2>/dev/null)" ]; then echo $$sum > $(1); fi
endef

ENGINE_LEFS := $(ENGINE_PLATFORM)/lef/fakeram_256x128.lef \
	$(wildcard $(ENGINE_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef)

.PHONY: floorplan-engine place-engine cts-engine route-engine eco-engine views-engine engine-force
engine-force:

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# The generator also holds the top's floorplan, so the stage follows the
# engine's generated plan rather than the generator's source: a change to
# the top's plan then leaves the engine's layout as it is.
ENGINE_PLAN := $(ENGINE_BUILD)/plan
ENGINE_PLAN_FILES := floorplan.mk mf_engine_floorplan.json mf_engine_floorplan.tcl mf_engine_regions.tcl

ENGINE_FLOORPLAN_INPUTS := $(ENGINE_SYNTH_NETLIST) $(ENGINE_SDC) \
	$(addprefix $(ENGINE_PLAN)/,$(ENGINE_PLAN_FILES)) $(ENGINE_DIR)/config.mk \
	$(ENGINE_DIR)/floorplan_hook.tcl $(ENGINE_DIR)/tapcell.tcl $(ENGINE_DIR)/pdn.tcl \
	$(ROOT)/flow/common/scan_swap.tcl

# Core width in um, empty to size the core from the synthesized cells. The
# 1300 MHz grade keeps release 1.0's width, so that its engine abstract and
# the top's south pins are the release's.
ENGINE_CORE_WIDTH_1300 := 289.278
ENGINE_CORE_WIDTH      ?= $(ENGINE_CORE_WIDTH_$(GRADE))

$(ENGINE_BUILD)/floorplan/inputs.sha: $(ENGINE_SYNTH_NETLIST) engine-force
	@mkdir -p $(ENGINE_PLAN)
	$(PYTHON) $(ROOT)/flow/floorplan.py engine --netlist $(ENGINE_SYNTH_NETLIST) \
	  $(addprefix --lef ,$(ENGINE_LEFS)) $(if $(ENGINE_CORE_WIDTH),--core-width $(ENGINE_CORE_WIDTH)) \
	  --out $(ENGINE_PLAN) > $(ENGINE_PLAN)/floorplan.txt \
	  || { cat $(ENGINE_PLAN)/floorplan.txt; exit 1; }
	$(call engine_stamp,$@,$(ENGINE_FLOORPLAN_INPUTS))

$(ENGINE_BUILD)/floorplan/mf_engine.odb: $(ENGINE_BUILD)/floorplan/inputs.sha
	cp $(addprefix $(ENGINE_PLAN)/,$(ENGINE_PLAN_FILES) floorplan.txt) $(ENGINE_BUILD)/floorplan/
	cat $(ENGINE_BUILD)/floorplan/floorplan.txt
	rm -rf $(ENGINE_ORFS)
	mkdir -p $(ENGINE_RESULTS)
	cp $(ENGINE_SYNTH_NETLIST) $(ENGINE_RESULTS)/1_2_yosys.v
	cp $(ENGINE_SDC) $(ENGINE_RESULTS)/1_2_yosys.sdc
	$(ENGINE_FLOW) do-1_synth do-floorplan
	cp $(ENGINE_RESULTS)/2_floorplan.odb $@
	cp $(ENGINE_RESULTS)/2_floorplan.sdc $(ENGINE_BUILD)/floorplan/mf_engine.sdc

floorplan-engine: $(ENGINE_BUILD)/floorplan/mf_engine.odb

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

ENGINE_PLACE_INPUTS := $(ENGINE_BUILD)/floorplan/inputs.sha \
	$(ENGINE_DIR)/place_hook.tcl $(ENGINE_DIR)/resize_hook.tcl $(ROOT)/flow/common/scan_stitch.tcl

$(ENGINE_BUILD)/place/inputs.sha: $(ENGINE_BUILD)/floorplan/mf_engine.odb engine-force
	$(call engine_stamp,$@,$(ENGINE_PLACE_INPUTS))

$(ENGINE_BUILD)/place/mf_engine.odb: $(ENGINE_BUILD)/place/inputs.sha
	$(ENGINE_FLOW) do-place
	cp $(ENGINE_RESULTS)/3_place.odb $@
	cp $(ENGINE_RESULTS)/3_place.sdc $(ENGINE_BUILD)/place/mf_engine.sdc

# DEF, netlist, timing, floorplan check and picture of the placed engine
$(ENGINE_BUILD)/place/mf_engine.def: $(ENGINE_BUILD)/place/mf_engine.odb \
	  $(ENGINE_DIR)/report.tcl $(ENGINE_DIR)/libraries.tcl $(ENGINE_DIR)/picture.tcl \
	  $(ROOT)/scripts/check_floorplan.py
	$(call engine_report,place,slow)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-floorplan-engine
	mkdir -p $(dir $(ENGINE_PICTURE))
	cd $(ENGINE_BUILD)/place && QT_QPA_PLATFORM=offscreen ENGINE_DEF=mf_engine.def \
	  ENGINE_PLATFORM=$(ENGINE_PLATFORM) ENGINE_PICTURE=$(ENGINE_PICTURE) \
	  openroad -no_init -exit $(ENGINE_DIR)/picture.tcl > picture.log 2>&1

place-engine: $(ENGINE_BUILD)/place/mf_engine.def

.PHONY: check-floorplan-engine
check-floorplan-engine:
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py \
	  --plan $(ENGINE_BUILD)/floorplan/mf_engine_floorplan.json \
	  --def $(ENGINE_BUILD)/place/mf_engine.def --config $(ENGINE_DIR)/config.mk \
	  --lef $(ENGINE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(ENGINE_LEFS)) \
	  --chains 8 | tee $(ENGINE_BUILD)/place/floorplan_check.txt; exit $${PIPESTATUS[0]}

# The slow corner's session saves the stage's DEF and reports its timing,
# and a session of its own reports the routed stages at the fast corner.
# The fast session reads the project's constraints, because the stage's
# written ones name the slow corner's library for the input drivers.
define engine_report
	cd $(ENGINE_BUILD)/$(1) && ENGINE_DB=mf_engine.odb ENGINE_STAGE=$(1) ENGINE_CORNER=$(2) \
	  ENGINE_SDC_FILE=$(if $(filter fast,$(2)),$(ENGINE_SDC),mf_engine.sdc) ENGINE_PLATFORM=$(ENGINE_PLATFORM) \
	  $(PNR_EXE) -no_init -threads $(ENGINE_THREADS) -exit $(ENGINE_DIR)/report.tcl \
	  > report$(if $(filter fast,$(2)),_fast).log 2>&1
endef

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

ENGINE_CTS_INPUTS := $(ENGINE_BUILD)/place/inputs.sha \
	$(ENGINE_DIR)/cts_pre.tcl $(ENGINE_DIR)/cts_post.tcl

$(ENGINE_BUILD)/cts/inputs.sha: $(ENGINE_BUILD)/place/mf_engine.odb engine-force
	$(call engine_stamp,$@,$(ENGINE_CTS_INPUTS))

$(ENGINE_BUILD)/cts/mf_engine.odb: $(ENGINE_BUILD)/cts/inputs.sha
	$(ENGINE_FLOW) do-cts
	cp $(ENGINE_RESULTS)/4_cts.odb $@
	cp $(ENGINE_RESULTS)/4_cts.sdc $(ENGINE_BUILD)/cts/mf_engine.sdc

$(ENGINE_BUILD)/cts/mf_engine.def: $(ENGINE_BUILD)/cts/mf_engine.odb $(ENGINE_DIR)/report.tcl $(ENGINE_DIR)/libraries.tcl
	$(call engine_report,cts,slow)

cts-engine: $(ENGINE_BUILD)/cts/mf_engine.def

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

$(ENGINE_BUILD)/route/inputs.sha: $(ENGINE_BUILD)/cts/mf_engine.odb engine-force
	$(call engine_stamp,$@,$(ENGINE_BUILD)/cts/inputs.sha)

# Global and detailed routing, fill, the final report and the GDS merge
$(ENGINE_BUILD)/route/mf_engine.odb: $(ENGINE_BUILD)/route/inputs.sha
	$(ENGINE_FLOW) do-route do-finish do-gds
	cp $(ENGINE_RESULTS)/6_final.odb $@
	cp $(ENGINE_RESULTS)/6_final.sdc $(ENGINE_BUILD)/route/mf_engine.sdc
	cp $(ENGINE_RESULTS)/6_final.gds $(ENGINE_BUILD)/route/mf_engine.gds

$(ENGINE_BUILD)/route/mf_engine.def: $(ENGINE_BUILD)/route/mf_engine.odb $(ENGINE_DIR)/report.tcl $(ENGINE_DIR)/libraries.tcl
	$(call engine_report,route,slow)
	$(call engine_report,route,fast)

route-engine: $(ENGINE_BUILD)/route/mf_engine.def

# --------------------------------------------------------------------------
# Post-route ECO
# --------------------------------------------------------------------------

# Slew, capacitance, setup and hold on the extracted layout at the slow and
# fast corner. Hold is held to the flow's own margin of 10 ps: the 5 ps that
# the engine keeps for flat timing, and 5 ps that routing and extraction
# took from the clock-tree stage's figures.
ENGINE_ECO_HOLD_MARGIN  ?= 10
ENGINE_ECO_SETUP_MARGIN ?= 0
ENGINE_ECO_RESULTS      := $(ENGINE_ORFS)/results/asap7/mf_engine/eco
ENGINE_ECO_SETTINGS      = $(ENGINE_ECO_HOLD_MARGIN) $(ENGINE_ECO_SETUP_MARGIN) $(ENGINE_DONT_USE)

$(ENGINE_BUILD)/eco/inputs.sha: $(ENGINE_BUILD)/route/mf_engine.odb engine-force
	@mkdir -p $(dir $@)
	@sum=$$({ cat $(ENGINE_BUILD)/route/inputs.sha $(ROOT)/flow/common/eco.tcl $(ENGINE_SDC); \
	  echo '$(ENGINE_ECO_SETTINGS)'; } | sha256sum | cut -c1-32); \
	  if [ "$$sum" != "$$(cat $@ 2>/dev/null)" ]; then echo $$sum > $@; fi

# The repaired layout is streamed by the flow as a variant of its own
$(ENGINE_BUILD)/eco/mf_engine.gds: $(ENGINE_BUILD)/eco/inputs.sha
	cd $(ENGINE_BUILD)/eco && rm -f mf_engine.* eco.rpt && \
	  ECO_LEVEL=mf_engine ECO_DB=../route/mf_engine.odb ECO_SDC=$(ENGINE_SDC) ECO_OUT=. \
	  ECO_PLATFORM=$(ENGINE_PLATFORM) ECO_THREADS=$(ENGINE_THREADS) ECO_VTS="LVT RVT SLVT" \
	  ECO_MACRO_LIBS_slow=$(SRAM_LIB) ECO_MACRO_LIBS_fast=$(SRAM_LIB) ECO_LAYERS=M2-M6 \
	  ECO_HOLD_MARGIN=$(ENGINE_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ENGINE_ECO_SETUP_MARGIN) \
	  ECO_DONT_USE="$(ENGINE_DONT_USE)" \
	  $(PNR_EXE) -no_init -threads $(ENGINE_THREADS) -exit $(ROOT)/flow/common/eco.tcl > eco.log 2>&1 \
	  || { tail -20 eco.log; rm -f mf_engine.odb; exit 1; }
	grep -v '^eco:   resized' $(ENGINE_BUILD)/eco/eco.rpt
	rm -rf $(ENGINE_ECO_RESULTS)
	mkdir -p $(ENGINE_ECO_RESULTS) $(ENGINE_ORFS)/logs/asap7/mf_engine/eco
	cp $(ENGINE_BUILD)/eco/mf_engine.def $(ENGINE_ECO_RESULTS)/6_final.def
	cp $(ENGINE_BUILD)/eco/mf_engine.odb $(ENGINE_ECO_RESULTS)/6_final.odb
	$(ENGINE_FLOW) FLOW_VARIANT=eco do-gds
	cp $(ENGINE_BUILD)/route/mf_engine.sdc $(ENGINE_BUILD)/eco/mf_engine.sdc
	cp $(ENGINE_ECO_RESULTS)/6_final.gds $@

$(ENGINE_BUILD)/eco/timing.rpt: $(ENGINE_BUILD)/eco/mf_engine.gds $(ENGINE_DIR)/report.tcl $(ENGINE_DIR)/libraries.tcl
	$(call engine_report,eco,slow)
	$(call engine_report,eco,fast)

eco-engine: $(ENGINE_BUILD)/eco/timing.rpt

# --------------------------------------------------------------------------
# Views for the top
# --------------------------------------------------------------------------

# One session a corner, so that each Liberty file holds its own corner's
# clock-to-output times.
ENGINE_VIEW_INPUTS := $(ENGINE_BUILD)/$(ENGINE_VIEW_STAGE)/inputs.sha \
	$(ENGINE_DIR)/views.tcl $(ENGINE_DIR)/libraries.tcl $(ENGINE_SDC)

ENGINE_VIEW_DB := $(if $(filter eco,$(ENGINE_VIEW_STAGE)),$(ENGINE_BUILD)/eco/mf_engine.gds,$(ENGINE_BUILD)/$(ENGINE_VIEW_STAGE)/mf_engine.odb)

$(ENGINE_BUILD)/views/inputs.sha: $(ENGINE_VIEW_DB) engine-force
	$(call engine_stamp,$@,$(ENGINE_VIEW_INPUTS))

$(ENGINE_BUILD)/views/mf_engine.lef: $(ENGINE_BUILD)/views/inputs.sha
	for corner in slow typical fast; do \
	  cd $(ENGINE_BUILD)/views && ENGINE_DB=../$(ENGINE_VIEW_STAGE)/mf_engine.odb \
	    ENGINE_SDC_FILE=$(ENGINE_SDC) ENGINE_CORNER=$$corner ENGINE_STAGE=$(ENGINE_VIEW_STAGE) \
	    ENGINE_PLATFORM=$(ENGINE_PLATFORM) \
	    $(PNR_EXE) -no_init -threads $(ENGINE_THREADS) -exit $(ENGINE_DIR)/views.tcl \
	    > views_$$corner.log 2>&1 || exit 1; \
	done
	echo $(ENGINE_VIEW_STAGE) > $(ENGINE_BUILD)/views/stage.txt

views-engine: $(ENGINE_BUILD)/views/mf_engine.lef
