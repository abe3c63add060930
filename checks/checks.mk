# ==========================================================================
# checks.mk : four-state, latency and threshold-mix checks
# ==========================================================================

CHECKS_BUILD := $(BUILD)/checks
CHECKS_RTL   := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/models/*.sv))

.PHONY: checks xcheck latency long-job vtmix
checks: xcheck latency long-job vtmix scan flat-timing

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
checks_layout = $(or $(firstword $(wildcard $(foreach stage,route cts place floorplan,$(BUILD)/$(1)/$(stage)/$(1).def))),$(BUILD)/$(1)/synth/$(1).v)
VT_INPUTS ?= $(call checks_layout,mf_engine) $(call checks_layout,altmuhl_mf)

vtmix:
	$(PYTHON) scripts/vt_mix.py --limit $(VT_LIMIT) $(VT_INPUTS)
