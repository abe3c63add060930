# ==========================================================================
# flat.mk : flat timing of both levels with extracted parasitics
# ==========================================================================

FLAT_BUILD   ?= $(BUILD)/checks/flat
FLAT_THREADS ?= 4

# Last layout of each level, the ECO where it has run. The engine's SPEF is
# taken from its views, which must come from the same stage.
flat_layout = $(BUILD)/$(1)/$(if $(wildcard $(BUILD)/$(1)/eco/$(1).v),eco,route)
FLAT_TOP_LAYOUT    ?= $(call flat_layout,altmuhl_mf)
FLAT_ENGINE_LAYOUT ?= $(call flat_layout,mf_engine)
FLAT_ENGINE_VIEWS  ?= $(BUILD)/mf_engine/views

# Drivers with loads that may lack parasitics at either corner
FLAT_UNANNOTATED_LIMIT ?= 0

# Sessions, and the copies and clocks that each must report
FLAT_MODES   := func shift
FLAT_CORNERS := slow fast
FLAT_ENGINES := u_engine0 u_engine1 u_engine2 u_engine3
FLAT_CLOCKS  := core_clk apb_clk

FLAT_INPUTS = $(FLAT_TOP_LAYOUT)/altmuhl_mf.v $(FLAT_ENGINE_LAYOUT)/mf_engine.v \
	$(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP_LAYOUT)/altmuhl_mf_$(corner).spef \
	  $(FLAT_ENGINE_VIEWS)/mf_engine_$(corner).spef) \
	$(FLAT_ENGINE_VIEWS)/stage.txt constraints/altmuhl_mf.sdc $(SRAM_LIB)

# ==========================================================================
# Both modes at the slow and fast corner, one session each
# ==========================================================================

# Every session reports setup and hold. A missing input, engine views of
# another stage, an input that changes during the run, a failed session, a
# report without its figures or its closing line, a clock without a port
# reference register of the top's own, a missing path file or a negative
# slack in any mode or corner fails the check.
.PHONY: flat-timing
flat-timing:
	@rm -rf $(FLAT_BUILD)
	@mkdir -p $(FLAT_BUILD)
	@status=0; \
	  for file in $(FLAT_INPUTS); do \
	    test -f $$file || { echo "flat: missing input $$file"; status=1; }; \
	  done; \
	  if test $$status = 0; then \
	    views=$$(cat $(FLAT_ENGINE_VIEWS)/stage.txt); \
	    echo "flat: top $(notdir $(FLAT_TOP_LAYOUT)), engine $(notdir $(FLAT_ENGINE_LAYOUT)), engine views $$views"; \
	    test "$$views" = $(notdir $(FLAT_ENGINE_LAYOUT)) \
	      || { echo "flat: the engine views are not of the engine netlist's stage"; status=1; }; \
	  fi; \
	  if test $$status = 0; then \
	    stamp=$$(ls -l --full-time $(FLAT_INPUTS)); \
	    { git rev-parse HEAD; git status --short -- rtl constraints scripts/flat_timing.tcl checks/flat.mk; \
	      ls -l --time-style=+%FT%T $(FLAT_INPUTS); } > $(FLAT_BUILD)/inputs.txt; \
	    for mode in $(FLAT_MODES); do \
	      for corner in $(FLAT_CORNERS); do \
	        session=$${mode}_$$corner; \
	        echo "flat: $$mode mode, $$corner corner"; \
	        start=$$(date +%s); \
	        FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_PLATFORM=$(PLATFORM_DIR) \
	        FLAT_SDC=$(ROOT)/constraints/altmuhl_mf.sdc FLAT_ENGINES="$(FLAT_ENGINES)" \
	        FLAT_REPORTS=$(FLAT_BUILD)/$$session \
	        FLAT_TOP_NETLIST=$(FLAT_TOP_LAYOUT)/altmuhl_mf.v \
	        FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_LAYOUT)/mf_engine.v \
	        FLAT_TOP_SPEF=$(FLAT_TOP_LAYOUT)/altmuhl_mf_$$corner.spef \
	        FLAT_ENGINE_SPEF=$(FLAT_ENGINE_VIEWS)/mf_engine_$$corner.spef \
	          $(PNR_EXE) -no_init -threads $(FLAT_THREADS) -exit $(ROOT)/scripts/flat_timing.tcl \
	          > $(FLAT_BUILD)/$$session.log 2>&1 \
	          || { echo "flat: the $$session session failed"; grep -v STA-0198 $(FLAT_BUILD)/$$session.log | tail -20; status=1; }; \
	        sed -n '/^flat: /,$$p' $(FLAT_BUILD)/$$session.log > $(FLAT_BUILD)/$$session.rpt; \
	        echo "flat: $$session session took $$(( $$(date +%s) - start )) s"; \
	        grep -E '^flat: (mode|corner|unannotated drivers|reference|engine|u_engine|clock)' $(FLAT_BUILD)/$$session.rpt; \
	        missing=$$(sed -n 's/^flat: unannotated drivers with loads \([0-9]*\).*/\1/p' $(FLAT_BUILD)/$$session.rpt); \
	        if test -z "$$missing" || test $$missing -gt $(FLAT_UNANNOTATED_LIMIT); then \
	          echo "flat: $$session session has $${missing:-an unknown number of} unannotated drivers with loads"; \
	          status=1; \
	        fi; \
	      done; \
	    done; \
	    test "$$stamp" = "$$(ls -l --full-time $(FLAT_INPUTS) 2>&1)" \
	      || { echo "flat: inputs changed during the run"; status=1; }; \
	  fi; \
	  setups=; holds=; given=0; \
	  for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	      session=$${mode}_$$corner; \
	      report=$(FLAT_BUILD)/$$session.rpt; \
	      if ! grep -sq "^flat: session complete, mode $$mode, corner $$corner\$$" $$report; then \
	        echo "flat: the $$session session left no complete report"; status=1; continue; \
	      fi; \
	      setup=$$(sed -n "s/^flat: corner $$corner worst setup \([-0-9.]*\) ps, worst hold .* ps, mode $$mode\$$/\1/p" $$report); \
	      hold=$$(sed -n "s/^flat: corner $$corner worst setup .* ps, worst hold \([-0-9.]*\) ps, mode $$mode\$$/\1/p" $$report); \
	      if test -z "$$setup" || test -z "$$hold"; then \
	        echo "flat: no setup or hold figure in the $$session session"; status=1; continue; \
	      fi; \
	      for figure in setup:$$setup hold:$$hold; do \
	        echo "FIGURE flat_$${session}_$${figure%%:*}_ns $$(awk -v ps=$${figure#*:} 'BEGIN { printf "%.4f", ps / 1000 }')"; \
	      done; \
	      setups="$$setups $$setup"; holds="$$holds $$hold"; given=$$((given + 1)); \
	      for engine in $(FLAT_ENGINES); do \
	        for direction in into out_of; do \
	          for check in setup hold; do \
	            grep -Eq "^flat: boundary $$engine $$direction $$check -?[0-9.]+ ps from " $$report \
	              || { echo "flat: no $$check figure $$direction $$engine in the $$session session"; status=1; }; \
	          done; \
	        done; \
	      done; \
	      for clock in $(FLAT_CLOCKS); do \
	        grep -Eq "^flat: reference $$clock [^/ ]+/[^/ ]+ at -?[0-9.]+ ps, top mean " $$report \
	          || { echo "flat: no port reference of the top's own for $$clock in the $$session session"; status=1; }; \
	        for check in setup hold; do \
	          grep -Eq "^flat: clock $$clock $$check -?[0-9.]+ ps from " $$report \
	            || { echo "flat: no $$check figure for $$clock in the $$session session"; status=1; }; \
	        done; \
	      done; \
	      for file in $$(sed -n 's/^flat: paths //p' $$report); do \
	        test -s $$file || { echo "flat: path report $$file is missing or empty"; status=1; }; \
	      done; \
	    done; \
	  done; \
	  if test $$given = $(words $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS))); then \
	    worst='{ least = $$1; for (i = 2; i <= NF; i++) if ($$i < least) least = $$i; print least }'; \
	    setup=$$(echo $$setups | awk "$$worst"); \
	    hold=$$(echo $$holds | awk "$$worst"); \
	    echo "FIGURE flat_setup_ns $$(awk -v ps=$$setup 'BEGIN { printf "%.4f", ps / 1000 }')"; \
	    echo "FIGURE flat_hold_ns $$(awk -v ps=$$hold 'BEGIN { printf "%.4f", ps / 1000 }')"; \
	    awk -v setup=$$setup -v hold=$$hold 'BEGIN { exit !(setup < 0 || hold < 0) }' \
	      && { echo "flat: negative slack in a mode or corner"; status=1; }; \
	  else \
	    echo "flat: no overall figures, $$given sessions gave theirs"; status=1; \
	  fi; \
	  if test $$status = 0; then \
	    echo "CHECK PASS"; \
	  else \
	    echo "CHECK FAIL flat timing"; exit 1; \
	  fi
