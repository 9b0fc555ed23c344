# Memory fault testbench of the MBIST design

MBIST_FAULTS_DIR := $(MBIST_DIR)/faults

# Simulations side by side, one thread each
MBIST_FAULT_JOBS := 8

.PHONY: eco-mbist-faults

# It runs in make eco-mbist with the design's other checks
MBIST_STEPS += eco-mbist-faults

# Every fault of the list in each of the eight SRAMs, in one run of the test
# each, and the table of detections in $(MBIST_FAULTS_DIR)/faults.txt
eco-mbist-faults: $(MBIST_DESIGN)
	$(PYTHON) scripts/check_mbist_faults.py --design $< --build-dir $(MBIST_FAULTS_DIR) --jobs $(MBIST_FAULT_JOBS)
