# ==========================================================================
# checks_sim.mk : simulator recipe of the project checks
# ==========================================================================

CHECK_SEED ?= 1

# $(1) bench top, $(2) file list, $(3) log, $(4) plusargs. The bench must
# exit cleanly and print CHECK PASS, so a run that stops early fails.
define check_sim
	$(SIM_EXE) sim --threads $(SIM_THREADS) --seed $(CHECK_SEED) --top $(1) -f $(2) $(4) > $(3) 2>&1; \
	  status=$$?; \
	  grep -E '^(FIGURE|CHECK|XCHECK|LATENCY) ' $(3) || tail -20 $(3); \
	  test $$status -eq 0 && grep -q '^CHECK PASS' $(3)
endef

# $(1) bench top, $(2) file list, $(3) log, $(4) plusargs. Runs of the
# sign-off testbench that are too long for its time budget end in BENCH PASS.
define bench_sim
	$(SIM_EXE) sim --threads $(SIM_THREADS) --seed $(CHECK_SEED) --top $(1) -f $(2) $(4) > $(3) 2>&1; \
	  status=$$?; \
	  grep -E '^(FIGURE|BENCH) ' $(3) || tail -20 $(3); \
	  test $$status -eq 0 && tail -1 $(3) | grep -q '^BENCH PASS'
endef

# $(1) bench top, $(2) file list, $(3) log, $(4) plusargs. A gate-level run
# sets the time unit, which the netlist and its cell models lack.
define gate_sim
	$(SIM_EXE) sim --threads $(SIM_THREADS) --seed $(CHECK_SEED) --timescale 1ns/1ps --top $(1) -f $(2) $(4) > $(3) 2>&1; \
	  status=$$?; \
	  grep -E '^(SCAN|CHECK) ' $(3) || tail -20 $(3); \
	  test $$status -eq 0 && grep -q '^CHECK PASS' $(3)
endef
