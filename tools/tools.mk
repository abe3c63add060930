# ==========================================================================
# tools.mk : tool commands, synthesis, equivalence and CI recipes
# ==========================================================================

# ==========================================================================
# Tools and kit
# ==========================================================================

SYNTH_EXE ?= gatesyn
PNR_EXE   ?= $(shell command -v laypnr)
SIM_EXE   ?= poppy
EQUIV_EXE ?= eqcheck
SIGNOFF   ?= signoff
PYTHON    ?= python3

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR  ?= /opt/signoff

SYNTH_THREADS ?= 4
SYNTH_EFFORT  ?= medium
SYNTH_VTS     ?= RVT LVT
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 3600
SIM_THREADS   ?= 4

# Slow-corner libraries of the thresholds that synthesis uses, then the
# SRAM. Layout repair may also take SLVT cells, so the netlist checks read
# every threshold.
LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
slow_libs   = $(foreach vt,$(1),\
                $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib) \
                $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
SLOW_LIBS  := $(call slow_libs,$(SYNTH_VTS))
CHECK_LIBS := $(call slow_libs,RVT LVT SLVT)
SRAM_LIB   := $(LIB_DIR)/fakeram_256x128.lib

# Sources as the design files list them
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' designs/$(1).json)
ENGINE_RTL := $(call design_files,mf_engine,["files"])
TOP_RTL    := $(call design_files,altmuhl_mf,["files"])
BENCH_TB   := $(call design_files,altmuhl_mf,["bench"]["files"])

# ==========================================================================
# Content stamps
# ==========================================================================

# $(1) stamp, $(2) input files, $(3) settings. The stamp is rewritten only
# when the hash changes, so make redoes a stage on a change of content.
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# ==========================================================================
# Synthesis
# ==========================================================================

SYNTH_SETTINGS = $(SYNTH_EXE) $(SYNTH_EFFORT) $(SYNTH_VTS)
SYNTH_SCRIPT   := tools/synth.tcl tools/tools.mk

# $(1) level, $(2) sources, $(3) black boxes, $(4) libraries
define synth_rules
$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	@echo "synthesis: $(1)"
	SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_SDC=constraints/$(1).sdc \
	SYNTH_FILES="$(2)" SYNTH_BLACKBOX="$(3)" SYNTH_LIBS="$(4)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SIGNOFF_SDC_DIR=$(SIGNOFF_DIR) \
	  $(SYNTH_EXE) --run-record $(BUILD)/$(1)/synth/record.txt tools/synth.tcl > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(BUILD)/$(1)/synth/synth.log || true
	cp constraints/$(1).sdc $(BUILD)/$(1)/synth/$(1).sdc
	cat $(BUILD)/$(1)/synth/cells.txt

$(eval $(call content_stamp,$(BUILD)/$(1)/synth/inputs.sha,$(2) $(4) constraints/$(1).sdc $(SYNTH_SCRIPT),$(SYNTH_SETTINGS) $(3)))
endef

# The top reads no timing view of the engine. A black box without one has its
# outputs at 40% of the period and its inputs due at 60%, which is the engine
# budget itself, and the top is then not held to the engine's state of closure.
$(eval $(call synth_rules,mf_engine,$(ENGINE_RTL),,$(SLOW_LIBS) $(SRAM_LIB)))
$(eval $(call synth_rules,altmuhl_mf,$(TOP_RTL),mf_engine,$(SLOW_LIBS) $(SRAM_LIB)))

.PHONY: synth synth-engine synth-top
synth-engine: $(BUILD)/mf_engine/synth/mf_engine.v
synth-top: $(BUILD)/altmuhl_mf/synth/altmuhl_mf.v
synth: synth-engine synth-top

# ==========================================================================
# Equivalence
# ==========================================================================

# The newest netlist of each level's flow stages. It is looked up when the
# recipe runs, after the layout steps before it.
last_netlist = $$(ls -t $(foreach stage,synth floorplan place cts route eco,$(BUILD)/$(1)/$(stage)/$(1).v) 2> /dev/null | head -1)
first_file = $$(for file in $(1); do if test -f $$file; then echo $$file; break; fi; done)
ENGINE_NETLIST ?= $(call last_netlist,mf_engine)
TOP_NETLIST    ?= $(call last_netlist,altmuhl_mf)

EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(foreach lib,$(CHECK_LIBS) $(SRAM_LIB),'$(lib)'))
space := $(subst ,, )
comma := ,

# The checker refuses symbolic links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below. Scan
# outputs are taken off both sides, because the chains exist only in layout.
# Where the RTL leaves a value open (a read past the end of an array), the
# reference holds an x that the netlist may fill with any value, so the job
# then takes such an x as a don't care.
# $(1) level, $(2) netlist, $(3) sources, $(4) black box flags, $(5) clocks,
# $(6) control rule, $(7) resets
define equiv_recipe
	rm -rf $(BUILD)/$(1)/equiv
	mkdir -p $(BUILD)/$(1)/equiv/work
	netlist=$(2); test -n "$$netlist" || { echo "equivalence: no netlist of $(1)"; exit 1; }; \
	  echo "equivalence: $$netlist"; \
	  $(PYTHON) tools/strip_ports.py --top $(1) --port scan_out $$netlist $(BUILD)/$(1)/equiv/work/net.v
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(CHECK_LIBS) $(SRAM_LIB),--lib $(lib)) $(4) \
	  --remove-port scan_out --findings $(BUILD)/$(1)/equiv/work/findings.txt \
	  -o $(BUILD)/$(1)/equiv/work/ref.v $(3) > $(BUILD)/$(1)/equiv/ref.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/equiv/ref.log; exit 1; }
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equiv/work/stages
	golden_x=free; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(BUILD)/$(1)/equiv/work/findings.txt; then \
	    golden_x=dont_care; echo "equivalence: the reference leaves values open, golden_x is dont_care"; \
	  fi; \
	  sed -e "s|@TOP@|$(1)|g" -e "s|@LIBS@|$(EQUIV_LIBS)|" -e "s|@CLOCKS@|$(5)|" \
	    -e "s|@CONTROL_RULE@|$(6)|" -e "s|@RESET@|$(7)|" -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	    tools/equiv.yaml > $(BUILD)/$(1)/equiv/job.yaml
	cd $(realpath $(BUILD))/$(1)/equiv && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -E 'Verdict' eqcheck.log || tail -20 eqcheck.log; exit $$status
endef

.PHONY: equiv equiv-engine equiv-top
equiv-engine: synth-engine
	$(call equiv_recipe,mf_engine,$(ENGINE_NETLIST),$(ENGINE_RTL),,'clk',on,rst_n: 0)

# Two clocks: the control rule is off, so glitches and crossings are left
# to the sign-off crossing check.
equiv-top: synth-top
	$(call equiv_recipe,altmuhl_mf,$(TOP_NETLIST),$(TOP_RTL),--blackbox mf_engine,'clk'$(comma) 'apb_pclk',off,rst_n: 0$(comma) apb_presetn: 0)

equiv: equiv-engine equiv-top

# ==========================================================================
# Simulation
# ==========================================================================

TEST ?= workload
SEED ?= 1

.PHONY: sim
sim:
	$(SIM_EXE) sim --threads $(SIM_THREADS) --seed $(SEED) --top mf_tb \
	  $(TOP_RTL) tb/models/*.sv $(BENCH_TB) +test=$(TEST)

# ==========================================================================
# CI
# ==========================================================================

ENGINE_PLACED ?= $(BUILD)/mf_engine/place/mf_engine.def
TOP_PLACED    ?= $(BUILD)/altmuhl_mf/place/altmuhl_mf.def

# Layout targets come from the layout makefiles; one that is not defined yet
# is reported and left out, and sign-off then reads the synthesized netlist.
has_target = $(MAKE) --no-print-directory -pRrq : 2> /dev/null | grep -q "^$(1):"

# placed DEF of a level, else its synthesized netlist
early_input = $(call first_file,$(2) $(BUILD)/$(1)/synth/$(1).v)

.PHONY: ci ci-release ci-grade ci-bench ci-layout ci-early ci-equiv ci-floorplan
ci:
	$(MAKE) ci-tools
	$(MAKE) ci-model
	$(MAKE) -j2 --output-sync=recurse ci-release ci-grade

# Release 1.0 from the bench to the hand-off views
ci-release:
	$(MAKE) ci-bench
	$(MAKE) synth-engine
	$(MAKE) synth-top
	$(MAKE) ci-layout
	$(MAKE) ci-early
	$(MAKE) ci-equiv
	$(MAKE) ci-floorplan
	$(MAKE) checks
	$(MAKE) handoff
	$(MAKE) handoff-pins-swapped
	$(MAKE) ci-patch1

# The 1300 MHz grade beside it, through the post-route ECO, its early
# checks and equivalence, in its own build folder
CI_GRADE ?= 1300
ci-grade:
	$(MAKE) GRADE=$(CI_GRADE) synth-engine
	$(MAKE) GRADE=$(CI_GRADE) synth-top
	$(MAKE) GRADE=$(CI_GRADE) ci-layout
	$(MAKE) GRADE=$(CI_GRADE) ci-early
	$(MAKE) GRADE=$(CI_GRADE) ci-equiv

# Every tool that the run calls must be on the machine
ci-tools:
	@for command in $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE) $(SIGNOFF) openroad $(PYTHON); do \
	  command -v $$command > /dev/null || { echo "ci: $$command is not installed"; exit 1; }; \
	done
	@test -d $(PLATFORM_DIR) || { echo "ci: the asap7 platform is missing"; exit 1; }

# The model's tests, and the cases rewritten by their generator unchanged
ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_mfmodel.py
	$(PYTHON) -B model/gencases.py > /dev/null
	git diff --exit-code --stat tests/cases

ci-bench:
	$(SIGNOFF) run $(ENGINE_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/mf_engine.bench
	$(SIGNOFF) run $(TOP_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/altmuhl_mf.bench

# Both levels through detailed routing and the post-route ECO, then slack,
# hold and router DRC of the last stage against signoff/pending
ci-layout:
	$(MAKE) place-engine
	$(MAKE) route-engine
	$(MAKE) eco-engine
	$(MAKE) views-engine
	$(MAKE) route-top
	$(MAKE) eco-top
	$(PYTHON) scripts/check_flow.py --build $(BUILD) --grade '$(GRADE_NAME)' mf_engine altmuhl_mf

ci-early:
	$(SIGNOFF) run $(ENGINE_CONFIG) --out $(BUILD)/signoff/mf_engine.early \
	  --early $(call early_input,mf_engine,$(ENGINE_PLACED))
	$(SIGNOFF) run $(TOP_CONFIG) --out $(BUILD)/signoff/altmuhl_mf.early \
	  --early $(call early_input,altmuhl_mf,$(TOP_PLACED))

ci-equiv:
	$(MAKE) equiv-engine
	$(MAKE) equiv-top

# The floorplan check of each level, by its own target where the layout
# makefile has one, else as the last step of that level's placement
ci-floorplan:
	@for level in engine:$(ENGINE_PLACED) top:$(TOP_PLACED); do \
	  name=$${level%%:*}; placed=$${level#*:}; \
	  if $(call has_target,check-floorplan-$$name); then \
	    $(MAKE) check-floorplan-$$name || exit 1; \
	  elif test -f $$placed; then \
	    echo "ci: the floorplan check of $$name ran with its placement"; \
	  else \
	    echo "ci: no placed $$name to check"; exit 1; \
	  fi; \
	done
