# Pattern generator engine

ATPG_BUILD ?= $(CURDIR)/build/atpg
PYTHON ?= python3

.PHONY: atpg-engine atpg-engine-test

atpg-engine: $(ATPG_BUILD)/libfaultsim.so

$(ATPG_BUILD)/libfaultsim.so: atpg/engine/faultsim.cpp
	mkdir -p $(@D)
	g++ -O2 -std=c++17 -fPIC -shared -fopenmp -Wall -Wextra -o $@ $<

atpg-engine-test: $(ATPG_BUILD)/libfaultsim.so
	ATPG_ENGINE=$(abspath $<) $(PYTHON) atpg/tests/test_engine.py

# Stuck-at patterns of the ECO database
# The generator reads the ECO netlist and takes its chains from the DEF as
# well, so both must be built. It runs again only when one of its inputs
# changes in content.
ATPG_DIR := $(CURDIR)/build/$(DESIGN_NAME)_eco/atpg
ATPG_NETLIST = $(CURDIR)/build/$(DESIGN_NAME)_eco/final/final.v
ATPG_DATABASE = $(CURDIR)/build/$(DESIGN_NAME)_eco/final/final.def
ATPG_LIBERTY = $(KIT_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
ATPG_SOURCES := $(addprefix atpg/,generate.py liberty.py netlist.py model.py chains.py sat.py engine.py patterns.py \
                  sequence.py)
ATPG_SEED := 1
ATPG_THREADS := 8
ATPG_JOBS ?= 12
ATPG_SIM_JOBS ?= 6
ATPG_RUN = ATPG_ENGINE=$(ATPG_BUILD)/libfaultsim.so $(PYTHON)
ATPG_PATTERNS = $(ATPG_DIR)/patterns.txt

.PHONY: atpg atpg-sim atpg-bad-inputs atpg-planted atpg-proofs atpg-checks

atpg: $(ATPG_PATTERNS)

$(ATPG_DIR)/inputs.sha256: FORCE
	@for file in $(ATPG_NETLIST) $(ATPG_DATABASE); do \
	  test -f $$file || { echo "atpg: $$file is missing; build the ECO database first (make eco-route)"; exit 1; }; \
	done
	$(call digest,$(ATPG_NETLIST) $(ATPG_DATABASE) $(ATPG_LIBERTY) $(ATPG_SOURCES) atpg/engine/faultsim.cpp,\
	  seed=$(ATPG_SEED))

$(ATPG_PATTERNS): $(ATPG_DIR)/inputs.sha256 $(ATPG_BUILD)/libfaultsim.so
	$(ATPG_RUN) atpg/generate.py --netlist $(ATPG_NETLIST) --database $(ATPG_DATABASE) \
	  $(addprefix --liberty ,$(ATPG_LIBERTY)) --macro $(SRAM) --output-dir $(@D) --seed $(ATPG_SEED) \
	  --threads $(ATPG_THREADS) --jobs $(ATPG_JOBS) > $(@D)/generate.log 2>&1 || { tail -40 $(@D)/generate.log; exit 1; }
	sed -n '/faults by class and unit/,$$p' $(@D)/generate.log

# Every pattern on the netlist through its ports, compared bit by bit
atpg-sim: $(ATPG_PATTERNS)
	$(PYTHON) atpg/apply_patterns.py --netlist $(ATPG_NETLIST) --patterns $< --build-dir $(ATPG_DIR)/sim \
	  --expect-netlist --jobs $(ATPG_SIM_JOBS) --threads 2 > $(ATPG_DIR)/sim.log 2>&1; status=$$?; \
	  grep -E '^apply_patterns: (flush|patterns|  part|PASS|FAIL)' $(ATPG_DIR)/sim.log; exit $$status

# The runner's bad inputs: a flipped unload bit, a chain one cell out and a
# flipped flush bit, each of which must fail
atpg-bad-inputs: $(ATPG_PATTERNS)
	$(PYTHON) atpg/tests/test_apply_patterns.py --netlist $(ATPG_NETLIST) --patterns $< \
	  --build-dir $(ATPG_DIR)/bad_inputs

# Faults drawn from each detected class and hazard, planted one to a
# netlist copy, each of which the pattern that detects it, or the flush,
# must fail. ATPG_PLANTED_ARGS adds draws, such as
# --include-under 'u_lane[0].u_state_ram.u_test_points.' for faults in
# the test points.
ATPG_PLANTED_ARGS ?=
atpg-planted: $(ATPG_PATTERNS)
	$(PYTHON) atpg/check_faults.py --faults $(ATPG_DIR)/faults.tsv --netlist $(ATPG_NETLIST) --patterns $< \
	  --build-dir $(ATPG_DIR)/planted --seed $(ATPG_SEED) $(ATPG_PLANTED_ARGS)

# Untestable faults drawn from each class and cause, proved again on the
# netlist by equivalence
atpg-proofs: $(ATPG_PATTERNS)
	$(PYTHON) atpg/check_faults.py --faults $(ATPG_DIR)/faults.tsv --netlist $(ATPG_NETLIST) --patterns $< \
	  --build-dir $(ATPG_DIR)/planted --seed $(ATPG_SEED) --draw-only --proofs $(ATPG_DIR)/proofs.tsv
	$(call prove_faults,$(ATPG_NETLIST),$(ATPG_DIR)/proofs.tsv,$(ATPG_DIR)/proofs)

# The generator's own checks, which need no layout: the engine against
# hand-derived results and its bad inputs, small circuits, the grading of
# held scan enables against every start state, the file format
atpg-checks: $(ATPG_BUILD)/libfaultsim.so
	@status=0; \
	$(ATPG_RUN) atpg/tests/test_engine.py || status=1; \
	$(ATPG_RUN) atpg/tests/test_generator.py || status=1; \
	$(ATPG_RUN) atpg/tests/test_scan_enable.py || status=1; \
	$(PYTHON) atpg/tests/test_patterns.py || status=1; \
	exit $$status
