# Memory fault testbench of the MBIST design

MBIST_FAULTS_DIR := $(MBIST_DIR)/faults

# Simulations side by side, one thread each
MBIST_FAULT_JOBS := 8

.PHONY: eco-mbist-faults eco-mbist-faults-bad

# Both run in make eco-mbist with the design's other checks
MBIST_STEPS += eco-mbist-faults eco-mbist-faults-bad

# Every fault of the list in each of the eight SRAMs, in one run of the test
# each, and the table of detections in $(MBIST_FAULTS_DIR)/faults.txt
eco-mbist-faults: $(MBIST_DESIGN)
	$(PYTHON) scripts/check_mbist_faults.py --design $< --build-dir $(MBIST_FAULTS_DIR) --jobs $(MBIST_FAULT_JOBS)

# Sequencer variants, each of which the testbench must fail by missing a
# class of faults: the march without M2, and the backgrounds without
# 0x0000_FFFF or without 0x3333_3333
MBIST_FAULT_VARIANTS := march_without_m2 without_background_0000ffff without_background_33333333
MBIST_FAULT_VARIANT_DIR := $(MBIST_FAULTS_DIR)/variants

$(MBIST_FAULT_VARIANT_DIR)/%/design.json: $(MBIST_DESIGN) scripts/mbist_variants.py
	rm -rf $(@D) && mkdir -p $(@D)
	$(PYTHON) scripts/mbist_variants.py --patch eco/mbist.patch --variant $* --output $(@D)/mbist.patch
	$(call mbist_copy,$(@D),$(TP_PATCH) $(@D)/mbist.patch)

.PRECIOUS: $(MBIST_FAULT_VARIANT_DIR)/%/design.json

eco-mbist-faults-bad: $(MBIST_FAULT_VARIANTS:%=$(MBIST_FAULT_VARIANT_DIR)/%/design.json)
	$(PYTHON) tests/test_check_mbist_faults.py --build-dir $(MBIST_FAULT_VARIANT_DIR) --jobs $(MBIST_FAULT_JOBS) \
	  $(foreach variant,$(MBIST_FAULT_VARIANTS),--variant $(variant)=$(MBIST_FAULT_VARIANT_DIR)/$(variant)/design.json)
