# ==========================================================================
# patch1.mk : synthesis, equivalence and bench of functional ECO 1
# ==========================================================================

# ==========================================================================
# Patched synthesis
# ==========================================================================

# The patched RTL with the released script and settings, so that every
# register keeps the name that it has in the routed database
PATCH1_SYNTH := $(PATCH1_BUILD)/synth

$(PATCH1_SYNTH)/altmuhl_mf.v: $(PATCH1_SRC)/altmuhl_mf.json $(SYNTH_SCRIPT)
	@echo "synthesis: patched altmuhl_mf"
	mkdir -p $(PATCH1_SYNTH)
	SYNTH_TOP=altmuhl_mf SYNTH_OUT=$(PATCH1_SYNTH) SYNTH_SDC=constraints/altmuhl_mf.sdc \
	SYNTH_FILES="$(PATCH1_RTL)" SYNTH_BLACKBOX="mf_engine" SYNTH_LIBS="$(SLOW_LIBS) $(SRAM_LIB)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SIGNOFF_SDC_DIR=$(SIGNOFF_DIR) \
	  $(SYNTH_EXE) --run-record $(PATCH1_SYNTH)/record.txt tools/synth.tcl > $(PATCH1_SYNTH)/synth.log 2>&1 \
	  || { tail -30 $(PATCH1_SYNTH)/synth.log; exit 1; }
	cat $(PATCH1_SYNTH)/cells.txt

patch1-synth: $(PATCH1_SYNTH)/altmuhl_mf.v

# ==========================================================================
# Changed registers
# ==========================================================================

# The released and the patched netlist are compared register by register.
# Every register whose next state differs, and every register that only
# the patched netlist has, is changed. The checker's exit 1 (not equal) is
# the expected outcome; any other exit fails.
PATCH1_DIFF := $(PATCH1_BUILD)/diff

$(PATCH1_SYNTH)/changed.txt: $(PATCH1_SYNTH)/altmuhl_mf.v $(BUILD)/altmuhl_mf/synth/altmuhl_mf.v \
		tools/patch1_diff.yaml scripts/patch_registers.py
	rm -rf $(PATCH1_DIFF)
	mkdir -p $(PATCH1_DIFF)/work
	$(SYNTH_EXE) ref --top altmuhl_mf $(foreach lib,$(CHECK_LIBS) $(SRAM_LIB),--lib $(lib)) --blackbox mf_engine \
	  -o $(PATCH1_DIFF)/work/boxes.v $(TOP_RTL) > $(PATCH1_DIFF)/ref.log 2>&1 \
	  || { tail -20 $(PATCH1_DIFF)/ref.log; exit 1; }
	cat $(PATCH1_DIFF)/work/boxes.v.boxes $(BUILD)/altmuhl_mf/synth/altmuhl_mf.v > $(PATCH1_DIFF)/work/released.v
	cat $(PATCH1_DIFF)/work/boxes.v.boxes $(PATCH1_SYNTH)/altmuhl_mf.v > $(PATCH1_DIFF)/work/patched.v
	sed -e "s|@LIBS@|$(EQUIV_LIBS)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	  tools/patch1_diff.yaml > $(PATCH1_DIFF)/job.yaml
	cd $$(realpath $(PATCH1_DIFF)) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -E 'Verdict' eqcheck.log; \
	  test $$status -eq 1 || { echo "changed registers: the checker ended with $$status"; tail -20 eqcheck.log; exit 1; }
	$(PYTHON) -B scripts/patch_registers.py --report $(PATCH1_DIFF)/report.json \
	  --released $(BUILD)/altmuhl_mf/synth/altmuhl_mf.v --patched $(PATCH1_SYNTH)/altmuhl_mf.v -o $@

# ==========================================================================
# Equivalence of the ECO's netlist and the patched RTL
# ==========================================================================

# As the released levels' check: scan outputs off both sides, scan_en held
# at 0, and the reference's open values taken as don't care where it has any
PATCH1_EQUIV := $(PATCH1_BUILD)/equiv

patch1-equiv: $(PATCH1_LAYOUT)/altmuhl_mf.odb
	rm -rf $(PATCH1_EQUIV)
	mkdir -p $(PATCH1_EQUIV)/work
	$(PYTHON) tools/strip_ports.py --top altmuhl_mf --port scan_out $(PATCH1_LAYOUT)/altmuhl_mf.v $(PATCH1_EQUIV)/work/net.v
	$(SYNTH_EXE) ref --top altmuhl_mf $(foreach lib,$(CHECK_LIBS) $(SRAM_LIB),--lib $(lib)) --blackbox mf_engine \
	  --remove-port scan_out --findings $(PATCH1_EQUIV)/work/findings.txt \
	  -o $(PATCH1_EQUIV)/work/ref.v $(PATCH1_RTL) > $(PATCH1_EQUIV)/ref.log 2>&1 \
	  || { tail -20 $(PATCH1_EQUIV)/ref.log; exit 1; }
	cp -r $(PATCH1_SYNTH)/stages $(PATCH1_EQUIV)/work/stages
	golden_x=free; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(PATCH1_EQUIV)/work/findings.txt; then \
	    golden_x=dont_care; echo "equivalence: the reference leaves values open, golden_x is dont_care"; \
	  fi; \
	  sed -e "s|@TOP@|altmuhl_mf|g" -e "s|@LIBS@|$(EQUIV_LIBS)|" -e "s|@CLOCKS@|'clk'$(comma) 'apb_pclk'|" \
	    -e "s|@CONTROL_RULE@|off|" -e "s|@RESET@|rst_n: 0$(comma) apb_presetn: 0|" -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	    tools/equiv.yaml > $(PATCH1_EQUIV)/job.yaml
	cd $$(realpath $(PATCH1_EQUIV)) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -E 'Verdict' eqcheck.log || tail -20 eqcheck.log; exit $$status

# ==========================================================================
# Patched bench
# ==========================================================================

patch1-bench: patch1-sources
	$(SIGNOFF) run $(PATCH1_CONFIG) --only lock,design,bench --out $(PATCH1_BUILD)/signoff/bench

# ==========================================================================
# CI
# ==========================================================================

# The ECO at the grade that CI builds it for: the patched bench, the stage
# on the routed top with its router count and slack against signoff/pending,
# the committed frozen table, and equivalence with the patched RTL
.PHONY: ci-patch1
ci-patch1:
	$(MAKE) patch1-bench
	$(MAKE) patch1-layout
	$(MAKE) patch1-flow
	$(MAKE) patch1-frozen-check
	$(MAKE) patch1-equiv
