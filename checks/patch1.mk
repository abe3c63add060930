# ==========================================================================
# patch1.mk : project checks on the top level after ECO 1
# ==========================================================================

PATCH1_CHECKS := $(PATCH1_BUILD)/checks
PATCH1_ENGINE_NETLIST ?= $(BUILD)/mf_engine/eco/mf_engine.v

.PHONY: patch1-checks patch1-flat patch1-scan patch1-xcheck patch1-flow

# The four-state run takes its cell models from the scan check, after it
patch1-checks: patch1-flow patch1-flat patch1-xcheck

# Slack and router count of the stage against signoff/pending
patch1-flow: $(PATCH1_LAYOUT)/altmuhl_mf.odb
	$(PYTHON) scripts/check_flow.py --build $(BUILD) --grade '$(GRADE_NAME)' --patch $(PATCH1_LAYOUT)

# Flat timing of the ECO's top with the engines, both modes and corners
patch1-flat: $(PATCH1_LAYOUT)/altmuhl_mf.gds
	$(MAKE) flat-timing FLAT_TOP_LAYOUT=$(PATCH1_LAYOUT) FLAT_BUILD=$(PATCH1_CHECKS)/flat

# Scan shift through every chain of the ECO's netlist and the engines'
patch1-scan: $(PATCH1_LAYOUT)/altmuhl_mf.gds
	$(MAKE) scan-top SCAN_TOP_NETLIST=$(PATCH1_LAYOUT)/altmuhl_mf.v \
	  SCAN_ENGINE_NETLIST=$(PATCH1_ENGINE_NETLIST) SCAN_BUILD=$(PATCH1_CHECKS)/scan

# Four-state power-up and reset of the ECO's netlist with the engines'
# netlist, the cell models that the scan check writes, the clock gate and
# SRAM models. The patched copy of the bench takes +netlist, which leaves
# out the scan outputs: no reset sets the last flop of a chain.
PATCH1_XCHECK_ARGS ?=

patch1-xcheck: patch1-scan patch1-sources
	printf '%s\n' $(PATCH1_LAYOUT)/altmuhl_mf.v $(PATCH1_ENGINE_NETLIST) $(PATCH1_CHECKS)/scan/altmuhl_mf/cells.v \
	  $(sort $(wildcard tb/models/*.sv)) $(PATCH1_SRC)/tb/checks/mf_xcheck_tb.sv > $(PATCH1_CHECKS)/xcheck.f
	$(call gate_sim,mf_xcheck_tb,$(PATCH1_CHECKS)/xcheck.f,$(PATCH1_CHECKS)/xcheck.log,+netlist $(PATCH1_XCHECK_ARGS))

# ==========================================================================
# Sign-off of the ECO's top
# ==========================================================================

# The command on the ECO's configuration, then the project's checks of the
# ECO's top. The engines are the released ones, signed off on their own.
.PHONY: patch1-signoff patch1-ir-spread
patch1-signoff: $(PATCH1_LAYOUT)/altmuhl_mf.gds patch1-sources
	status=0; \
	  $(SIGNOFF) run $(PATCH1_CONFIG) --out $(PATCH1_BUILD)/signoff/full || status=1; \
	  $(MAKE) patch1-checks || status=1; \
	  $(MAKE) patch1-frozen-check || status=1; \
	  $(MAKE) patch1-ir-spread || status=1; \
	  exit $$status

# The project's drop check in place of the command's 'tool:' row, on the
# ECO's DEF and the instance powers of the ECO's sign-off run
patch1-ir-spread:
	$(PYTHON) scripts/ir_spread.py --top $(PATCH1_BUILD)/signoff/full --def $(PATCH1_LAYOUT)/altmuhl_mf.def \
	  --engine-lef $(BUILD)/mf_engine/views/mf_engine.lef --runs runs/signoff.csv --engine-run mf_engine$(GRADE_NAME) \
	  --sources signoff/altmuhl_mf.sources.toml --platform $(PLATFORM_DIR) --out $(PATCH1_CHECKS)/ir_spread
