# ==========================================================================
# flat.mk : flat timing of both levels with extracted parasitics
# ==========================================================================

FLAT_BUILD        ?= $(BUILD)/checks/flat
FLAT_THREADS      ?= 4
FLAT_TOP_ROUTE    ?= $(BUILD)/altmuhl_mf/route
FLAT_ENGINE_ROUTE ?= $(BUILD)/mf_engine/route
FLAT_ENGINE_VIEWS ?= $(BUILD)/mf_engine/views

# Drivers with loads that may lack parasitics at either corner
FLAT_UNANNOTATED_LIMIT ?= 0

FLAT_INPUTS = $(FLAT_TOP_ROUTE)/altmuhl_mf.v $(FLAT_ENGINE_ROUTE)/mf_engine.v \
	$(foreach corner,slow fast,$(FLAT_TOP_ROUTE)/altmuhl_mf_$(corner).spef \
	  $(FLAT_ENGINE_VIEWS)/mf_engine_$(corner).spef) \
	constraints/altmuhl_mf.sdc $(SRAM_LIB)

# ==========================================================================
# Slow and fast corner, one session each
# ==========================================================================

# Setup is judged at the slow corner and hold at the fast one. A missing
# input, a failed session or a report without its figures fails the check.
.PHONY: flat-timing
flat-timing:
	@rm -rf $(FLAT_BUILD)
	@mkdir -p $(FLAT_BUILD)
	@status=0; \
	  for file in $(FLAT_INPUTS); do \
	    test -f $$file || { echo "flat: missing input $$file"; status=1; }; \
	  done; \
	  if test $$status = 0; then \
	    { git rev-parse HEAD; git status --short -- rtl constraints scripts/flat_timing.tcl; \
	      ls -l --time-style=+%FT%T $(FLAT_INPUTS); } > $(FLAT_BUILD)/inputs.txt; \
	    for corner in slow fast; do \
	      echo "flat: $$corner corner"; \
	      start=$$(date +%s); \
	      FLAT_CORNER=$$corner FLAT_PLATFORM=$(PLATFORM_DIR) FLAT_SDC=$(ROOT)/constraints/altmuhl_mf.sdc \
	      FLAT_TOP_NETLIST=$(FLAT_TOP_ROUTE)/altmuhl_mf.v \
	      FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_ROUTE)/mf_engine.v \
	      FLAT_TOP_SPEF=$(FLAT_TOP_ROUTE)/altmuhl_mf_$$corner.spef \
	      FLAT_ENGINE_SPEF=$(FLAT_ENGINE_VIEWS)/mf_engine_$$corner.spef \
	        $(PNR_EXE) -no_init -threads $(FLAT_THREADS) -exit $(ROOT)/scripts/flat_timing.tcl \
	        > $(FLAT_BUILD)/$$corner.log 2>&1 \
	        || { echo "flat: the $$corner session failed"; grep -v STA-0198 $(FLAT_BUILD)/$$corner.log | tail -20; status=1; }; \
	      sed -n '/^flat: /,$$p' $(FLAT_BUILD)/$$corner.log > $(FLAT_BUILD)/$$corner.rpt; \
	      echo "flat: $$corner corner took $$(( $$(date +%s) - start )) s"; \
	      grep -E '^flat: (corner|unannotated drivers|engine|u_engine)' $(FLAT_BUILD)/$$corner.rpt; \
	      missing=$$(sed -n 's/^flat: unannotated drivers with loads \([0-9]*\).*/\1/p' $(FLAT_BUILD)/$$corner.rpt); \
	      if test -z "$$missing" || test $$missing -gt $(FLAT_UNANNOTATED_LIMIT); then \
	        echo "flat: $$corner corner has $${missing:-an unknown number of} unannotated drivers with loads"; \
	        status=1; \
	      fi; \
	    done; \
	  fi; \
	  setup=$$(sed -n 's/^flat: corner slow worst setup \([-0-9.]*\) ps.*/\1/p' $(FLAT_BUILD)/slow.rpt 2> /dev/null); \
	  hold=$$(sed -n 's/^flat: corner fast .*worst hold \([-0-9.]*\) ps.*/\1/p' $(FLAT_BUILD)/fast.rpt 2> /dev/null); \
	  for figure in setup:$$setup hold:$$hold; do \
	    name=$${figure%%:*}; value=$${figure#*:}; \
	    if test -n "$$value"; then \
	      echo "FIGURE flat_$${name}_ns $$(awk -v ps=$$value 'BEGIN { printf "%.4f", ps / 1000 }')"; \
	    else \
	      echo "flat: no $$name figure"; status=1; \
	    fi; \
	  done; \
	  if test $$status = 0 && awk -v setup=$$setup -v hold=$$hold 'BEGIN { exit !(setup >= 0 && hold >= 0) }'; then \
	    echo "CHECK PASS"; \
	  else \
	    echo "CHECK FAIL flat timing"; exit 1; \
	  fi
