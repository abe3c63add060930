# ==========================================================================
# scan.mk : scan shift through every chain of both levels
# ==========================================================================

SCAN_BUILD  ?= $(BUILD)/checks/scan
SCAN_MODELS := $(sort $(wildcard tb/models/*.sv))
SCAN_BENCH  := tb/checks/mf_scan_tb_chains.sv

.PHONY: scan scan-engine scan-top
scan: scan-engine scan-top

# Netlist of the newest layout database of a level, which its stage report
# writes beside it. A netlist older than its database fails the check.
scan_netlist = $$(database=$$(ls -t $(foreach stage,place cts route eco,$(BUILD)/$(1)/$(stage)/$(1).odb) 2> /dev/null | head -1); \
  netlist=$${database%.odb}.v; \
  if test -n "$$database" && test ! "$$database" -nt "$$netlist"; then echo $$netlist; else echo no-current-netlist-of-$(1); fi)
SCAN_ENGINE_NETLIST ?= $(call scan_netlist,mf_engine)
SCAN_TOP_NETLIST    ?= $(call scan_netlist,altmuhl_mf)

# ==========================================================================
# Chains, cell models and shift
# ==========================================================================

# $(1) level, $(2) chains, $(3) bench, $(4) netlists, the level's own first.
# The chain table comes from the netlist alone, and the cell models are
# written from the slow Liberty files for the cells that the netlists use.
define scan_recipe
	rm -rf $(SCAN_BUILD)/$(1)
	mkdir -p $(SCAN_BUILD)/$(1)
	@netlists="$(4)"; \
	  for netlist in $$netlists; do \
	    test -f $$netlist || { echo "scan: cannot read $$netlist"; exit 1; }; \
	    echo "scan: $$netlist"; \
	  done; \
	  $(PYTHON) -B scripts/cell_models.py $(addprefix --lib ,$(CHECK_LIBS)) \
	    $(addprefix --skip ,$(basename $(notdir $(SCAN_MODELS)))) \
	    $$(printf -- '--netlist %s ' $$netlists) -o $(SCAN_BUILD)/$(1)/cells.v && \
	  $(PYTHON) -B scripts/scan_trace.py --top $(1) --chains $(2) $(addprefix --lib ,$(CHECK_LIBS)) \
	    $$(printf -- '--netlist %s ' $$netlists) -o $(SCAN_BUILD)/$(1)/chains.txt \
	    --order $(SCAN_BUILD)/$(1)/order.txt > $(SCAN_BUILD)/$(1)/trace.txt && \
	  grep -E 'FAULT|^scan flops' $(SCAN_BUILD)/$(1)/trace.txt && \
	  printf '%s\n' $$netlists $(SCAN_BUILD)/$(1)/cells.v $(SCAN_MODELS) $(SCAN_BENCH) $(3) > $(SCAN_BUILD)/$(1)/scan.f
	$(call gate_sim,$(basename $(notdir $(3))),$(SCAN_BUILD)/$(1)/scan.f,$(SCAN_BUILD)/$(1)/scan.log,+chains=$(SCAN_BUILD)/$(1)/chains.txt)
endef

scan-engine:
	$(call scan_recipe,mf_engine,8,tb/checks/mf_scan_tb_engine.sv,$(SCAN_ENGINE_NETLIST))

# The top's netlist holds the engines as macros, so their stitched netlist
# is read with it and its chains run through each u_engine<k>.
scan-top:
	$(call scan_recipe,altmuhl_mf,37,tb/checks/mf_scan_tb_top.sv,$(SCAN_TOP_NETLIST) $(SCAN_ENGINE_NETLIST))
