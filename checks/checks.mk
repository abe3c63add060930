# ==========================================================================
# checks.mk : four-state, latency and threshold-mix checks
# ==========================================================================

CHECKS_BUILD := $(BUILD)/checks
CHECKS_RTL   := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/models/*.sv))

.PHONY: checks xcheck latency long-job vtmix selftests ir-split well-taps ir-spread
checks: selftests xcheck latency long-job vtmix scan flat-timing well-taps release-pins

# South pins and engine abstract against release 1.0
include checks/pins.mk

# ==========================================================================
# Simulation checks
# ==========================================================================

$(CHECKS_BUILD)/design.f: $(CHECKS_RTL) checks/checks.mk
	@mkdir -p $(@D)
	printf '%s\n' $(CHECKS_RTL) > $@

xcheck: $(CHECKS_BUILD)/design.f
	$(call check_sim,mf_xcheck_tb,$<,$(CHECKS_BUILD)/xcheck.log,tb/checks/mf_xcheck_tb.sv)

latency: $(CHECKS_BUILD)/design.f
	$(call check_sim,mf_latency_tb,$<,$(CHECKS_BUILD)/latency.log,tb/checks/mf_latency_tb.sv)

# The job of more than 65,536 bytes takes about 800,000 cycles, too long for
# the sign-off testbench's time budget, so it runs here
long-job: $(CHECKS_BUILD)/design.f
	$(call bench_sim,mf_tb,$<,$(CHECKS_BUILD)/long_job.log,tb/mf_tb_protocol.sv tb/mf_tb.sv +test=long_job)

# ==========================================================================
# Threshold mix
# ==========================================================================

# Last layout of each level, else its synthesized netlist. A level with
# neither is still named, so that the check fails.
VT_LIMIT ?= 35
checks_layout = $(or $(firstword $(wildcard $(foreach stage,eco route cts place floorplan,$(BUILD)/$(1)/$(stage)/$(1).def))),$(BUILD)/$(1)/synth/$(1).v)
VT_INPUTS ?= $(call checks_layout,mf_engine) $(call checks_layout,altmuhl_mf)

vtmix:
	$(PYTHON) scripts/vt_mix.py --limit $(VT_LIMIT) $(VT_INPUTS)

# ==========================================================================
# Script self-tests
# ==========================================================================

# Each project script is run once on built-in bad inputs, which it must fail
selftests:
	$(PYTHON) scripts/check_floorplan.py --selftest
	$(PYTHON) scripts/check_flow.py --selftest
	$(PYTHON) scripts/vt_mix.py --selftest
	$(PYTHON) scripts/ir_split.py --selftest
	$(PYTHON) scripts/well_taps.py --selftest
	$(PYTHON) scripts/ir_spread.py --selftest
	$(PYTHON) scripts/release_pins.py --selftest
	$(PYTHON) -m unittest discover -s tests/triage -q

# ==========================================================================
# IR split
# ==========================================================================

# Reads the drop reports of both levels' whole sign-off runs
IR_ENGINE ?= $(BUILD)/signoff/mf_engine.full
IR_TOP    ?= $(BUILD)/signoff/altmuhl_mf.full

ir-split:
	$(PYTHON) scripts/ir_split.py --engine $(IR_ENGINE) --top $(IR_TOP)

# ==========================================================================
# IR drop with the engine current along its pins
# ==========================================================================

# The top's grid on its routed DEF, with the instance powers of the top's
# sign-off run and the engine's pin straps cut into pieces
IR_SPREAD_BUILD ?= $(CHECKS_BUILD)/ir_spread

ir-spread:
	$(PYTHON) scripts/ir_spread.py --top $(IR_TOP) --def $(BUILD)/altmuhl_mf/eco/altmuhl_mf.def \
	  --engine-lef $(BUILD)/mf_engine/views/mf_engine.lef --runs runs/signoff.csv --engine-run mf_engine$(GRADE_NAME) \
	  --sources signoff/altmuhl_mf.sources.toml --platform $(PLATFORM_DIR) --out $(IR_SPREAD_BUILD)

# ==========================================================================
# Well taps
# ==========================================================================

# Every n-well of the merged top on a tap, beside the sign-off wells item
WELL_GDS ?= $(BUILD)/altmuhl_mf/eco/altmuhl_mf.gds

well-taps: gds-top
	$(PYTHON) scripts/well_taps.py $(WELL_GDS)
