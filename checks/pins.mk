# ==========================================================================
# pins.mk : south pins and engine abstract held to release 1.0
# ==========================================================================

# The 1300 MHz grade must fit the neighbours of release 1.0 unchanged, so
# its hand-off pin list, the top's DEF pins and the engine abstract are
# held to a committed reference written from release 1.0's build.
RELEASE_PINS       := checks/release-1.0-pins.txt
RELEASE_PINS_SOUTH ?= $(HANDOFF_TOP)/south_pins.txt
RELEASE_PINS_DEF   ?= $(call handoff_stage,altmuhl_mf,.def)
RELEASE_PINS_LEF   ?= $(BUILD)/mf_engine/views/mf_engine.lef
RELEASE_PINS_BUILD := $(CHECKS_BUILD)/release_pins
RELEASE_PINS_SHIFT ?= m_axis_tdata[31] 0.048

RELEASE_PINS_INPUTS = --south $(RELEASE_PINS_SOUTH) --def $(RELEASE_PINS_DEF) --lef $(RELEASE_PINS_LEF)

.PHONY: release-pins release-pins-reference release-pins-shifted

# The pin list is made from the DEF first, as the hand-off makes it
release-pins: handoff-pins
	$(PYTHON) scripts/release_pins.py --reference $(RELEASE_PINS) $(RELEASE_PINS_INPUTS)

# Writes the reference, from release 1.0's build only
release-pins-reference: handoff-pins
	@test $(GRADE) = 1200 || { echo "release_pins: the reference is written from release 1.0's build (GRADE=1200)"; exit 1; }
	$(PYTHON) scripts/release_pins.py --write $(RELEASE_PINS) \
	  --generator "make release-pins-reference at $$(git rev-parse --short HEAD)" $(RELEASE_PINS_INPUTS)

# The check on a scratch copy of the DEF with one pin moved east, which
# must fail in the pin list and in the DEF pins
release-pins-shifted: handoff-pins
	mkdir -p $(RELEASE_PINS_BUILD)
	$(PYTHON) scripts/release_pins.py --shift $(RELEASE_PINS_SHIFT) --def $(RELEASE_PINS_DEF) \
	  --out $(RELEASE_PINS_BUILD)/shifted.def
	$(PYTHON) scripts/pin_order.py $(RELEASE_PINS_BUILD)/shifted.def > $(RELEASE_PINS_BUILD)/south_pins.txt
	$(PYTHON) scripts/release_pins.py --reference $(RELEASE_PINS) --south $(RELEASE_PINS_BUILD)/south_pins.txt \
	  --def $(RELEASE_PINS_BUILD)/shifted.def --lef $(RELEASE_PINS_LEF) > $(RELEASE_PINS_BUILD)/shifted.txt 2>&1; \
	  status=$$?; cat $(RELEASE_PINS_BUILD)/shifted.txt; \
	  test $$status = 1 && grep -q '^release_pins: FAIL' $(RELEASE_PINS_BUILD)/shifted.txt \
	  || { echo "release_pins: the check did not reject $(firstword $(RELEASE_PINS_SHIFT)) moved"; exit 1; }
	rm -f $(RELEASE_PINS_BUILD)/shifted.def
