# ==========================================================================
# top.mk : layout stages of the altmuhl_mf top level
# ==========================================================================

ROOT       ?= $(abspath .)
BUILD      ?= $(ROOT)/build
FLOW_HOME  ?= /opt/orfs/flow
PYTHON     ?= python3

TOP_DIR      := $(ROOT)/flow/top
TOP_BUILD    := $(BUILD)/altmuhl_mf
TOP_ORFS     := $(TOP_BUILD)/orfs
TOP_RESULTS  := $(TOP_ORFS)/results/asap7/altmuhl_mf/base
TOP_LOGS     := $(TOP_ORFS)/logs/asap7/altmuhl_mf/base
TOP_SYNTH_V  ?= $(TOP_BUILD)/synth/altmuhl_mf.v
TOP_SDC      ?= $(ROOT)/constraints/altmuhl_mf.sdc
TOP_VIEWS    ?= $(BUILD)/mf_engine/views
TOP_THREADS  ?= 4
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_PICTURE  := $(ROOT)/doc/images/altmuhl_mf_placed$(GRADE_NAME).png
TOP_ROUTED_PICTURE := $(ROOT)/doc/images/altmuhl_mf_routed$(GRADE_NAME).png
TOP_ENGINE_GDS ?= $(BUILD)/mf_engine/eco/mf_engine.gds

TOP_CELL_LEFS := $(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef

TOP_ENGINE_VIEWS := $(TOP_VIEWS)/mf_engine.lef $(TOP_VIEWS)/mf_engine_slow.lib \
	$(TOP_VIEWS)/mf_engine_fast.lib

# The platform sets its own list of cells to avoid, so the flow gets this
# one on its command line. Scan flops are kept out of repair.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# The flow's stages run one after another, also under make -j.
TOP_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_DIR)/config.mk \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(TOP_ORFS) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(TOP_THREADS) \
	TOP_SYNTH_V=$(TOP_SYNTH_V) \
	TOP_VIEWS=$(TOP_VIEWS) \
	TOP_ENGINE_GDS=$(TOP_ENGINE_GDS) \
	TOP_FLOORPLAN=$(TOP_BUILD)/floorplan \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

# Saves the stage's DEF and netlist and reports timing at one corner: setup
# at the slow one, hold at the fast one. A stage whose report fails loses
# its database, so that make redoes it.
define top_report
	cd $(TOP_BUILD)/$(1) && TOP_DB=altmuhl_mf.odb TOP_STAGE=$(1) TOP_SDC_FILE=$(TOP_SDC) \
	  TOP_CORNER=$(2) TOP_PLATFORM=$(TOP_PLATFORM) TOP_VIEWS=$(TOP_VIEWS) \
	  $(PNR_EXE) -no_init -threads $(TOP_THREADS) -exit $(TOP_DIR)/report.tcl > report_$(2).log 2>&1 \
	  || { tail -20 report_$(2).log; rm -f altmuhl_mf.odb; exit 1; }
	grep -E '^(report|worst|utilization|clock)' $(TOP_BUILD)/$(1)/report_$(2).log
endef

.PHONY: floorplan-top place-top cts-top route-top eco-top gds-top

# ==========================================================================
# Floorplan
# ==========================================================================

TOP_FLOORPLAN_INPUTS := $(TOP_SYNTH_V) $(TOP_SDC) $(TOP_ENGINE_VIEWS) \
	$(ROOT)/flow/floorplan.py $(TOP_DIR)/top.mk $(TOP_DIR)/config.mk $(TOP_DIR)/pins.tcl \
	$(TOP_DIR)/floorplan.tcl $(TOP_DIR)/macros.tcl $(TOP_DIR)/pdn.tcl \
	$(ROOT)/flow/common/scan_swap.tcl $(ROOT)/signoff/altmuhl_mf.sources.toml

$(eval $(call content_stamp,$(TOP_BUILD)/floorplan/inputs.sha,$(TOP_FLOORPLAN_INPUTS),$(TOP_VIEWS)))
$(TOP_BUILD)/floorplan/inputs.sha: $(TOP_SYNTH_V) $(TOP_VIEWS)/mf_engine.lef

$(TOP_BUILD)/floorplan/altmuhl_mf.odb: $(TOP_BUILD)/floorplan/inputs.sha
	set -o pipefail; $(PYTHON) $(ROOT)/flow/floorplan.py top --netlist $(TOP_SYNTH_V) \
	  --lef $(TOP_VIEWS)/mf_engine.lef $(addprefix --lef ,$(TOP_CELL_LEFS)) --out $(TOP_BUILD)/floorplan \
	  | tee $(TOP_BUILD)/floorplan/floorplan.txt
	cmp -s $(TOP_BUILD)/floorplan/altmuhl_mf.sources.toml $(ROOT)/signoff/altmuhl_mf.sources.toml \
	  || { echo "floorplan: the bumps differ from signoff/altmuhl_mf.sources.toml," \
	       "which takes a copy of $(TOP_BUILD)/floorplan/altmuhl_mf.sources.toml"; exit 1; }
	rm -rf $(TOP_ORFS)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_SYNTH_V) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $@
	cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP_BUILD)/floorplan/altmuhl_mf.sdc
	$(call top_report,floorplan,slow)

floorplan-top: $(TOP_BUILD)/floorplan/altmuhl_mf.odb

# ==========================================================================
# Placement
# ==========================================================================

TOP_PLACE_INPUTS := $(TOP_BUILD)/floorplan/altmuhl_mf.odb $(TOP_DIR)/top.mk $(TOP_DIR)/config.mk \
	$(TOP_DIR)/scan.tcl $(ROOT)/flow/common/scan_stitch.tcl $(TOP_DIR)/ports.tcl $(TOP_DIR)/resize_post.tcl \
	$(TOP_DIR)/report.tcl $(TOP_DIR)/picture.tcl $(ROOT)/scripts/check_floorplan.py

$(eval $(call content_stamp,$(TOP_BUILD)/place/inputs.sha,$(TOP_PLACE_INPUTS),$(TOP_VIEWS)))
$(TOP_BUILD)/place/inputs.sha: $(TOP_BUILD)/floorplan/altmuhl_mf.odb

$(TOP_BUILD)/place/altmuhl_mf.odb: $(TOP_BUILD)/place/inputs.sha
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/floorplan/altmuhl_mf.odb $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP_BUILD)/floorplan/altmuhl_mf.sdc $(TOP_RESULTS)/2_floorplan.sdc
	$(TOP_FLOW) do-place
	cp $(TOP_RESULTS)/3_place.odb $@
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_BUILD)/place/altmuhl_mf.sdc
	$(call top_report,place,slow)
	set -o pipefail; $(PYTHON) $(ROOT)/scripts/check_floorplan.py \
	  --plan $(TOP_BUILD)/floorplan/altmuhl_mf_floorplan.json \
	  --def $(TOP_BUILD)/place/altmuhl_mf.def --config $(TOP_DIR)/config.mk \
	  --lef $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(TOP_CELL_LEFS)) \
	  --lef $(TOP_VIEWS)/mf_engine.lef | tee $(TOP_BUILD)/place/floorplan_check.txt \
	  || { rm -f $@; exit 1; }
	mkdir -p $(dir $(TOP_PICTURE))
	cd $(TOP_BUILD)/place && QT_QPA_PLATFORM=offscreen TOP_DEF=altmuhl_mf.def \
	  TOP_PLATFORM=$(TOP_PLATFORM) TOP_VIEWS=$(TOP_VIEWS) TOP_PICTURE=$(TOP_PICTURE) \
	  openroad -no_init -exit $(TOP_DIR)/picture.tcl > picture.log 2>&1 \
	  || { tail -20 picture.log; rm -f $@; exit 1; }

place-top: $(TOP_BUILD)/place/altmuhl_mf.odb

# ==========================================================================
# Clock tree
# ==========================================================================

TOP_CTS_INPUTS := $(TOP_BUILD)/place/altmuhl_mf.odb $(TOP_DIR)/top.mk $(TOP_DIR)/config.mk \
	$(TOP_DIR)/cts_pre.tcl $(TOP_DIR)/cts_post.tcl $(TOP_DIR)/report.tcl

$(eval $(call content_stamp,$(TOP_BUILD)/cts/inputs.sha,$(TOP_CTS_INPUTS),$(TOP_VIEWS)))
$(TOP_BUILD)/cts/inputs.sha: $(TOP_BUILD)/place/altmuhl_mf.odb

$(TOP_BUILD)/cts/altmuhl_mf.odb: $(TOP_BUILD)/cts/inputs.sha
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/place/altmuhl_mf.odb $(TOP_RESULTS)/3_place.odb
	cp $(TOP_BUILD)/place/altmuhl_mf.sdc $(TOP_RESULTS)/3_place.sdc
	$(TOP_FLOW) do-cts
	cp $(TOP_RESULTS)/4_cts.odb $@
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP_BUILD)/cts/altmuhl_mf.sdc
	$(call top_report,cts,slow)
	$(call top_report,cts,fast)

cts-top: $(TOP_BUILD)/cts/altmuhl_mf.odb

# ==========================================================================
# Routing
# ==========================================================================

TOP_ROUTE_INPUTS := $(TOP_BUILD)/cts/altmuhl_mf.odb $(TOP_DIR)/top.mk $(TOP_DIR)/config.mk \
	$(TOP_DIR)/final.tcl $(TOP_DIR)/report.tcl $(TOP_DIR)/picture.tcl

$(eval $(call content_stamp,$(TOP_BUILD)/route/inputs.sha,$(TOP_ROUTE_INPUTS),$(TOP_VIEWS)))
$(TOP_BUILD)/route/inputs.sha: $(TOP_BUILD)/cts/altmuhl_mf.odb

# Global and detailed routing with antenna repair, fill cells and the
# final report, then the routed DEF, timing and picture
$(TOP_BUILD)/route/altmuhl_mf.odb: $(TOP_BUILD)/route/inputs.sha
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/cts/altmuhl_mf.odb $(TOP_RESULTS)/4_cts.odb
	cp $(TOP_BUILD)/cts/altmuhl_mf.sdc $(TOP_RESULTS)/4_cts.sdc
	$(TOP_FLOW) do-route do-finish
	{ grep -h 'GRT-9038' $(TOP_LOGS)/5_1_grt.log | tail -1; \
	  grep -h 'GRT-9011' $(TOP_LOGS)/5_1_grt.log | tail -1; \
	  grep -h 'DRT-0199' $(TOP_LOGS)/5_2_route.log | tail -1; \
	  grep -h 'ANT-000[12]' $(TOP_LOGS)/5_2_route.log | tail -2; } | tee $(TOP_BUILD)/route/route.txt
	grep -q 'DRT-0199.*violations = 0\.' $(TOP_BUILD)/route/route.txt \
	  || { echo "route: the router left DRC violations"; exit 1; }
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_BUILD)/route/altmuhl_mf.sdc
	cp $(TOP_RESULTS)/6_final.odb $@
	$(call top_report,route,slow)
	$(call top_report,route,fast)

route-top: $(TOP_BUILD)/route/altmuhl_mf.odb

# ==========================================================================
# Post-route ECO and GDS
# ==========================================================================

# Slew, capacitance, setup and hold on the extracted layout at the slow and
# fast corner, with the engine's timing views. Hold is held to the flow's
# own margin of 15 ps.
TOP_ECO_HOLD_MARGIN  ?= 15
TOP_ECO_SETUP_MARGIN ?= 0
TOP_ECO_RESULTS      := $(TOP_ORFS)/results/asap7/altmuhl_mf/eco

TOP_ECO_INPUTS := $(TOP_BUILD)/route/altmuhl_mf.odb $(ROOT)/flow/common/eco.tcl $(TOP_SDC) \
	$(TOP_ENGINE_VIEWS) $(TOP_ENGINE_GDS) $(TOP_DIR)/report.tcl $(TOP_DIR)/picture.tcl
TOP_ECO_SETTINGS = $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_SETUP_MARGIN) $(TOP_DONT_USE)

$(eval $(call content_stamp,$(TOP_BUILD)/eco/inputs.sha,$(TOP_ECO_INPUTS),$(TOP_ECO_SETTINGS)))
$(TOP_BUILD)/eco/inputs.sha: $(TOP_BUILD)/route/altmuhl_mf.odb $(TOP_ENGINE_GDS)

# The repaired layout, merged with the engine's by the flow as a variant of
# its own, then the DEF, timing and picture
$(TOP_BUILD)/eco/altmuhl_mf.gds: $(TOP_BUILD)/eco/inputs.sha
	test -f $(TOP_ENGINE_GDS) || { echo "gds: no engine layout at $(TOP_ENGINE_GDS)"; exit 1; }
	cd $(TOP_BUILD)/eco && rm -f altmuhl_mf.* eco.rpt && \
	  ECO_LEVEL=altmuhl_mf ECO_DB=../route/altmuhl_mf.odb ECO_SDC=$(TOP_SDC) ECO_OUT=. \
	  ECO_PLATFORM=$(TOP_PLATFORM) ECO_THREADS=$(TOP_THREADS) ECO_VTS="RVT LVT" \
	  ECO_MACRO_LIBS_slow=$(TOP_VIEWS)/mf_engine_slow.lib ECO_MACRO_LIBS_fast=$(TOP_VIEWS)/mf_engine_fast.lib \
	  ECO_LAYERS=M2-M7 ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	  ECO_DONT_USE="$(TOP_DONT_USE)" \
	  $(PNR_EXE) -no_init -threads $(TOP_THREADS) -exit $(ROOT)/flow/common/eco.tcl > eco.log 2>&1 \
	  || { tail -20 eco.log; rm -f altmuhl_mf.odb; exit 1; }
	grep -v '^eco:   resized' $(TOP_BUILD)/eco/eco.rpt
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ORFS)/logs/asap7/altmuhl_mf/eco
	cp $(TOP_BUILD)/eco/altmuhl_mf.def $(TOP_ECO_RESULTS)/6_final.def
	cp $(TOP_BUILD)/eco/altmuhl_mf.odb $(TOP_ECO_RESULTS)/6_final.odb
	$(TOP_FLOW) FLOW_VARIANT=eco do-gds
	cp $(TOP_BUILD)/route/altmuhl_mf.sdc $(TOP_BUILD)/eco/altmuhl_mf.sdc
	$(call top_report,eco,slow)
	$(call top_report,eco,fast)
	mkdir -p $(dir $(TOP_ROUTED_PICTURE))
	cd $(TOP_BUILD)/eco && QT_QPA_PLATFORM=offscreen TOP_DEF=altmuhl_mf.def TOP_PICTURE_KIND=routed \
	  TOP_PLATFORM=$(TOP_PLATFORM) TOP_VIEWS=$(TOP_VIEWS) TOP_PICTURE=$(TOP_ROUTED_PICTURE) \
	  openroad -no_init -exit $(TOP_DIR)/picture.tcl > picture.log 2>&1 \
	  || { tail -20 picture.log; exit 1; }
	cp $(TOP_ECO_RESULTS)/6_final.gds $@

eco-top gds-top: $(TOP_BUILD)/eco/altmuhl_mf.gds
