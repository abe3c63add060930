# ==========================================================================
# handoff.mk : views of both levels for chip integration
# ==========================================================================

ROOT            ?= $(abspath .)
BUILD           ?= $(ROOT)/build
FLOW_HOME       ?= /opt/orfs/flow
PYTHON          ?= python3

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_STAGE   ?= eco
HANDOFF_THREADS ?= 4
HANDOFF_CPUS    ?=
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_KIT     := $(FLOW_HOME)/platforms/asap7

# Layout targets that bring the stage up to date before the views are made
HANDOFF_LAYOUT_route := route-engine route-top
HANDOFF_LAYOUT_eco   := eco-engine eco-top
HANDOFF_LAYOUT       ?= $(HANDOFF_LAYOUT_$(HANDOFF_STAGE))

# Layout sessions, optionally held to a set of processors
HANDOFF_PNR = $(if $(HANDOFF_CPUS),taskset -c $(HANDOFF_CPUS)) $(PNR_EXE) -no_init -threads $(HANDOFF_THREADS) -exit

HANDOFF_ENGINE := $(HANDOFF)/mf_engine
HANDOFF_TOP    := $(HANDOFF)/altmuhl_mf

# Stage results of a level: $(1) level, $(2) suffix. HANDOFF_TOP_DIR names
# another folder for the top's results, such as a functional ECO's layout.
HANDOFF_TOP_DIR ?=
handoff_stage = $(if $(and $(filter altmuhl_mf,$(1)),$(HANDOFF_TOP_DIR)),$(HANDOFF_TOP_DIR)/$(1)$(2),$(BUILD)/$(1)/$(HANDOFF_STAGE)/$(1)$(2))

# Ports whose view arcs are compared with the routed database
HANDOFF_ARCS_mf_engine_in   := in_valid in_data[0] out_ready
HANDOFF_ARCS_mf_engine_out  := out_valid out_data[0] in_ready
HANDOFF_ARCS_altmuhl_mf_in  := s_axis_tvalid s_axis_tdata[0] m_axis_tready
HANDOFF_ARCS_altmuhl_mf_out := m_axis_tvalid m_axis_tdata[0] s_axis_tready

# Pins that the scratch copy of the top's DEF exchanges
HANDOFF_SWAP ?= s_axis_tdata[3] s_axis_tdata[4]

.PHONY: handoff handoff-views handoff-engine handoff-top handoff-arcs handoff-pins handoff-pins-swapped

# ==========================================================================
# Stage inputs
# ==========================================================================

# The stamp is rewritten only when the stage's results or the scripts
# change. Stage files are not prerequisites, so that the views never start
# a layout step. A missing file stops the hand-off.
# $(1) stamp, $(2) files
define handoff_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@for file in $(2); do test -f $$$$file || { echo "handoff: $$$$file is missing"; exit 1; }; done
	@{ sha256sum $(2); echo $(HANDOFF_STAGE); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

HANDOFF_SCRIPTS := $(ROOT)/flow/handoff.mk $(ROOT)/flow/handoff_sdc.tcl $(ROOT)/scripts/liberty_arcs.tcl \
	$(ROOT)/flow/engine/libraries.tcl

$(eval $(call handoff_stamp,$(HANDOFF_WORK)/mf_engine/stage.sha,\
	$(call handoff_stage,mf_engine,.odb) $(call handoff_stage,mf_engine,.gds) \
	$(call handoff_stage,mf_engine,.v) $(ROOT)/constraints/mf_engine.sdc \
	$(ROOT)/flow/engine/views.tcl $(HANDOFF_SCRIPTS)))

$(eval $(call handoff_stamp,$(HANDOFF_WORK)/altmuhl_mf/stage.sha,\
	$(call handoff_stage,altmuhl_mf,.odb) $(call handoff_stage,altmuhl_mf,.def) \
	$(call handoff_stage,altmuhl_mf,.gds) $(call handoff_stage,altmuhl_mf,.v) \
	$(call handoff_stage,altmuhl_mf,_slow.spef) $(call handoff_stage,altmuhl_mf,_fast.spef) \
	$(ROOT)/constraints/altmuhl_mf.sdc $(ROOT)/flow/top/views.tcl $(ROOT)/scripts/pin_order.py \
	$(HANDOFF_SCRIPTS)))

# ==========================================================================
# Engine
# ==========================================================================

# The engine's own view script, run on the hand-off stage's database. It
# extracts each corner's SPEF on the way, which stands in for a stage that
# has none.
$(HANDOFF_ENGINE)/mf_engine.lef: $(HANDOFF_WORK)/mf_engine/stage.sha
	rm -rf $(HANDOFF_WORK)/mf_engine/views
	mkdir -p $(HANDOFF_WORK)/mf_engine/views $(HANDOFF_ENGINE)
	for corner in slow typical fast; do \
	  cd $(HANDOFF_WORK)/mf_engine/views && ENGINE_DB=$(call handoff_stage,mf_engine,.odb) \
	    ENGINE_SDC_FILE=$(ROOT)/constraints/mf_engine.sdc ENGINE_CORNER=$$corner ENGINE_STAGE=$(HANDOFF_STAGE) \
	    ENGINE_PLATFORM=$(HANDOFF_KIT) $(HANDOFF_PNR) $(ROOT)/flow/engine/views.tcl \
	    > views_$$corner.log 2>&1 || { tail -20 views_$$corner.log; exit 1; }; \
	  cp mf_engine_$$corner.lib $(HANDOFF_ENGINE)/ || exit 1; \
	done
	cp $(HANDOFF_WORK)/mf_engine/views/mf_engine.lef $@

# GDS, netlist and SPEF as the stage wrote them
$(HANDOFF_ENGINE)/mf_engine_fast.spef: $(HANDOFF_ENGINE)/mf_engine.lef
	cp $(call handoff_stage,mf_engine,.gds) $(call handoff_stage,mf_engine,.v) $(HANDOFF_ENGINE)/
	for corner in slow fast; do \
	  spef=$(call handoff_stage,mf_engine,_$$corner.spef); \
	  test -f $$spef || spef=$(HANDOFF_WORK)/mf_engine/views/mf_engine_$$corner.spef; \
	  echo "handoff: engine $$corner SPEF from $$spef"; \
	  cp $$spef $(HANDOFF_ENGINE)/mf_engine_$$corner.spef || exit 1; \
	done
	cp $(ROOT)/$(ENGINE_CONFIG) $(HANDOFF_ENGINE)/mf_engine_budgets.toml

handoff-engine: $(HANDOFF_ENGINE)/mf_engine_fast.spef \
	$(foreach mode,func shift,$(HANDOFF_ENGINE)/mf_engine_$(mode).sdc)

# ==========================================================================
# Top
# ==========================================================================

# The engine views that the top reads are the hand-off's own
$(HANDOFF_TOP)/altmuhl_mf_fast.spef: $(HANDOFF_WORK)/altmuhl_mf/stage.sha
	mkdir -p $(HANDOFF_TOP)
	cp $(foreach suffix,.gds .v _slow.spef _fast.spef,$(call handoff_stage,altmuhl_mf,$(suffix))) $(HANDOFF_TOP)/

$(HANDOFF_TOP)/altmuhl_mf.lef: $(HANDOFF_TOP)/altmuhl_mf_fast.spef $(HANDOFF_ENGINE)/mf_engine.lef
	rm -rf $(HANDOFF_WORK)/altmuhl_mf/views
	mkdir -p $(HANDOFF_WORK)/altmuhl_mf/views
	for corner in slow typical fast; do \
	  spef=$(HANDOFF_TOP)/altmuhl_mf_$$corner.spef; test -f $$spef || spef=; \
	  cd $(HANDOFF_WORK)/altmuhl_mf/views && TOP_DB=$(call handoff_stage,altmuhl_mf,.odb) \
	    TOP_SDC_FILE=$(ROOT)/constraints/altmuhl_mf.sdc TOP_CORNER=$$corner TOP_SPEF=$$spef \
	    TOP_ENGINE_VIEWS=$(HANDOFF_ENGINE) TOP_PLATFORM=$(HANDOFF_KIT) \
	    $(HANDOFF_PNR) $(ROOT)/flow/top/views.tcl > views_$$corner.log 2>&1 \
	    || { tail -20 views_$$corner.log; exit 1; }; \
	  cp altmuhl_mf_$$corner.lib $(HANDOFF_TOP)/ || exit 1; \
	done
	cp $(HANDOFF_WORK)/altmuhl_mf/views/altmuhl_mf.lef $@

handoff-top: $(HANDOFF_TOP)/altmuhl_mf.lef \
	$(foreach mode,func shift,$(HANDOFF_TOP)/altmuhl_mf_$(mode).sdc)

# ==========================================================================
# Constraints
# ==========================================================================

# One file per mode, written from the working constraints with every
# value resolved on the routed database at both sign-off corners. A second
# session reads the written file alone, and both must give the same slack
# at every port and for the design.
# $(1) level, $(2) mode, $(3) prerequisites
define handoff_sdc_rule
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF)/$(1)/$(1)_fast.spef $(3)
	mkdir -p $(HANDOFF_WORK)/$(1)/sdc
	cd $(HANDOFF_WORK)/$(1)/sdc && HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_PLATFORM=$(HANDOFF_KIT) \
	  HANDOFF_DB=$(call handoff_stage,$(1),.odb) HANDOFF_ENGINE_VIEWS=$(HANDOFF_ENGINE) \
	  HANDOFF_SPEF_SLOW=$(HANDOFF)/$(1)/$(1)_slow.spef HANDOFF_SPEF_FAST=$(HANDOFF)/$(1)/$(1)_fast.spef \
	  HANDOFF_SDC_IN=$(ROOT)/constraints/$(1).sdc HANDOFF_SDC_OUT=$(1)_$(2).sdc \
	  HANDOFF_SUMMARY=$(2)_working.txt $(HANDOFF_PNR) $(ROOT)/flow/handoff_sdc.tcl > $(2)_write.log 2>&1 \
	  || { tail -20 $(2)_write.log; exit 1; }
	cd $(HANDOFF_WORK)/$(1)/sdc && HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_PLATFORM=$(HANDOFF_KIT) \
	  HANDOFF_DB=$(call handoff_stage,$(1),.odb) HANDOFF_ENGINE_VIEWS=$(HANDOFF_ENGINE) \
	  HANDOFF_SPEF_SLOW=$(HANDOFF)/$(1)/$(1)_slow.spef HANDOFF_SPEF_FAST=$(HANDOFF)/$(1)/$(1)_fast.spef \
	  HANDOFF_SDC_IN=$(1)_$(2).sdc HANDOFF_SUMMARY=$(2)_handoff.txt \
	  $(HANDOFF_PNR) $(ROOT)/flow/handoff_sdc.tcl > $(2)_read.log 2>&1 \
	  || { tail -20 $(2)_read.log; exit 1; }
	! grep -nE '^\s*source|/opt/signoff|at_mean_arrival' $(HANDOFF_WORK)/$(1)/sdc/$(1)_$(2).sdc
	diff $(HANDOFF_WORK)/$(1)/sdc/$(2)_working.txt $(HANDOFF_WORK)/$(1)/sdc/$(2)_handoff.txt \
	  > $(HANDOFF_WORK)/$(1)/sdc/$(2)_diff.txt \
	  || { head -20 $(HANDOFF_WORK)/$(1)/sdc/$(2)_diff.txt; \
	       echo "handoff: $(1) $(2) constraints time differently once written"; exit 1; }
	grep -E '^[a-z]+ +[a-z]+ +design ' $(HANDOFF_WORK)/$(1)/sdc/$(2)_handoff.txt
	cp $(HANDOFF_WORK)/$(1)/sdc/$(1)_$(2).sdc $$@
endef

$(foreach mode,func shift,$(eval $(call handoff_sdc_rule,mf_engine,$(mode),)))
$(foreach mode,func shift,$(eval $(call handoff_sdc_rule,altmuhl_mf,$(mode),$(HANDOFF_ENGINE)/mf_engine.lef)))

# ==========================================================================
# Timing views against the routed database
# ==========================================================================

# Each view's port arcs beside the routed database at the same corner and
# constraints. The typical corner has no hand-off SPEF and takes the view
# session's own extraction.
# $(1) level, $(2) corner, $(3) SPEF, $(4) constraints
define handoff_arcs_rule
$(HANDOFF_WORK)/$(1)/arcs/arcs_$(2).txt: $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1)_fast.spef
	mkdir -p $$(@D)
	rm -f $$(@D)/paths_$(2).rpt
	cd $$(@D) && ARCS_LEVEL=$(1) ARCS_CORNER=$(2) ARCS_PLATFORM=$(HANDOFF_KIT) \
	  ARCS_VIEW=$(HANDOFF)/$(1)/$(1)_$(2).lib ARCS_DB=$(call handoff_stage,$(1),.odb) \
	  ARCS_SPEF=$(strip $(3)) ARCS_SDC=$(strip $(4)) ARCS_ENGINE_VIEWS=$(HANDOFF_ENGINE) \
	  ARCS_INPUTS='$(HANDOFF_ARCS_$(1)_in)' ARCS_OUTPUTS='$(HANDOFF_ARCS_$(1)_out)' \
	  ARCS_REPORT=arcs_$(2).txt.new ARCS_PATHS=paths_$(2).rpt \
	  $(HANDOFF_PNR) $(ROOT)/scripts/liberty_arcs.tcl > arcs_$(2).log 2>&1 \
	  || { tail -20 arcs_$(2).log; exit 1; }
	mv $$@.new $$@
endef

handoff_arcs_spef = $(if $(filter typical,$(2)),$(HANDOFF_WORK)/$(1)/views/$(1)_typical.spef,$(HANDOFF)/$(1)/$(1)_$(2).spef)

$(foreach corner,slow typical fast,$(eval $(call handoff_arcs_rule,mf_engine,$(corner),\
	$(call handoff_arcs_spef,mf_engine,$(corner)),$(ROOT)/constraints/mf_engine.sdc)))
$(foreach corner,slow typical fast,$(eval $(call handoff_arcs_rule,altmuhl_mf,$(corner),\
	$(call handoff_arcs_spef,altmuhl_mf,$(corner)),$(HANDOFF_WORK)/altmuhl_mf/views/altmuhl_mf_views.sdc)))

HANDOFF_ARCS := $(foreach level,mf_engine altmuhl_mf,$(foreach corner,slow typical fast,\
	$(HANDOFF_WORK)/$(level)/arcs/arcs_$(corner).txt))

$(HANDOFF)/arcs.txt: $(HANDOFF_ARCS)
	{ printf '%-11s %-7s %-13s %-18s %8s %8s %6s\n' level corner arc port view routed diff; \
	  for level in mf_engine altmuhl_mf; do \
	    for corner in slow typical fast; do \
	      sed "s/^/$$(printf '%-11s' $$level) /" $(HANDOFF_WORK)/$$level/arcs/arcs_$$corner.txt; \
	    done; \
	  done; } > $@
	cat $@

handoff-arcs: $(HANDOFF)/arcs.txt

# ==========================================================================
# South-edge pin order
# ==========================================================================

$(HANDOFF_TOP)/south_pins.txt: $(HANDOFF_WORK)/altmuhl_mf/stage.sha
	mkdir -p $(HANDOFF_TOP)
	set -o pipefail; $(PYTHON) $(ROOT)/scripts/pin_order.py --check $(call handoff_stage,altmuhl_mf,.def) \
	  | tee $(HANDOFF_WORK)/altmuhl_mf/pin_check.txt
	$(PYTHON) $(ROOT)/scripts/pin_order.py $(call handoff_stage,altmuhl_mf,.def) > $@

handoff-pins: $(HANDOFF_TOP)/south_pins.txt

# The check on a scratch copy with two pins exchanged, which must fail
handoff-pins-swapped: $(HANDOFF_WORK)/altmuhl_mf/stage.sha
	mkdir -p $(HANDOFF_WORK)/scratch
	$(PYTHON) $(ROOT)/scripts/pin_order.py --swap $(HANDOFF_SWAP) \
	  --out $(HANDOFF_WORK)/scratch/altmuhl_mf_swapped.def $(call handoff_stage,altmuhl_mf,.def)
	$(PYTHON) $(ROOT)/scripts/pin_order.py --check $(HANDOFF_WORK)/scratch/altmuhl_mf_swapped.def \
	  > $(HANDOFF_WORK)/scratch/pin_check.txt 2>&1; status=$$?; cat $(HANDOFF_WORK)/scratch/pin_check.txt; \
	  test $$status = 1 && grep -q '^pin_order: FAIL' $(HANDOFF_WORK)/scratch/pin_check.txt \
	  || { echo "handoff: the pin order check did not reject $(HANDOFF_SWAP) exchanged"; exit 1; }
	rm -f $(HANDOFF_WORK)/scratch/altmuhl_mf_swapped.def

# ==========================================================================
# Hand-off
# ==========================================================================

handoff-views: handoff-engine handoff-top handoff-arcs handoff-pins
	cd $(HANDOFF) && find mf_engine altmuhl_mf -type f | sort | xargs sha256sum > SHA256SUMS
	cat $(HANDOFF)/SHA256SUMS

# The stage's layout first, then the views from its results
handoff:
	$(if $(HANDOFF_LAYOUT),$(MAKE) $(HANDOFF_LAYOUT))
	$(MAKE) handoff-views
