# Release 1.2 pins and outline

PIN_REFERENCE_DIR := flow/release_1_2
PIN_REFERENCE := $(PIN_REFERENCE_DIR)/$(DESIGN_NAME).pins
check_released_pins = $(PYTHON) scripts/check_released_pins.py --pins $(PIN_REFERENCE) \
  --lef $(PIN_REFERENCE_DIR)/$(DESIGN_NAME).lef --def

.PHONY: pins-frozen pins-eco signoff-pins signoff-pins-bad-inputs

# The floorplan places every pin from the reference, so a change to it must
# rebuild the floorplan
$(BUILD_DIR)/floorplan/inputs.sha256: FLOORPLAN_SCRIPTS += $(PIN_REFERENCE)

# Frozen database, rebuilt where it is out of date
pins-frozen: $(BUILD_DIR)/final/final.gds
	$(check_released_pins) $(BUILD_DIR)/final/final.def

# ECO database, which the ECO's own steps build
pins-eco:
	$(check_released_pins) $(ECO_DIR)/final/final.def

# Sign-off steps on the layout of SCRIPTS_LAYOUT, and the check's bad inputs
signoff-pins:
	$(check_released_pins) $(SCRIPTS_LAYOUT)/final.def

signoff-pins-bad-inputs:
	$(PYTHON) tests/test_released_pins.py --def $(BUILD_DIR)/final/final.def --build-dir $(SCRIPTS_DIR)/pins
