# Test of revision B

# Layout under test
# The targets read the built layout of revision B. Set REVB_ATPG_LAYOUT to a
# folder holding a copy of its final.v and final.def to work on a fixed pair
# while the layout is rebuilt, and REVB_ATPG_DIR to keep the results apart.
REVB_ATPG_LAYOUT ?= $(REVB_DIR)/final
REVB_ATPG_DIR ?= $(REVB_DIR)/atpg
REVB_NETLIST = $(REVB_ATPG_LAYOUT)/final.v
REVB_DATABASE = $(REVB_ATPG_LAYOUT)/final.def
REVB_LAYOUT_TARGET = $(if $(filter $(REVB_DIR)/final,$(REVB_ATPG_LAYOUT)),revb-final)

# Stuck-at patterns
# By the same rules as the MBIST database, with 8 threads in every step. The
# spare cells are named to the generator, which keeps their flops, never
# clocked, off the chains and fails if one of their faults stays in the test
# coverage. The pattern file is made here and handed to the generator's own
# checks as made (-o), since their make would make it without the spare
# cells. That make reads these rules too, so they stand only where its own
# rules do not name the same folder.
REVB_SPARES := ^spare_[0-9]{3}_[a-z]+[0-9]*$$
REVB_PATTERNS := $(REVB_ATPG_DIR)/patterns.txt

# Spares in use
# A metal-only fix names the spares that it connects in a connection list.
# Set REVB_SPARE_CONNECTIONS to that list, with REVB_ATPG_LAYOUT on the fixed
# layout, and the spares in it are ordinary cells: their flops registers on
# the chains, their faults in the coverage and in the proof draws.
REVB_SPARE_CONNECTIONS ?=
REVB_IN_USE = $(if $(REVB_SPARE_CONNECTIONS),--spare-connections $(REVB_SPARE_CONNECTIONS))
REVB_IN_USE_DIGEST = $(if $(REVB_SPARE_CONNECTIONS), connections=$(REVB_SPARE_CONNECTIONS))

ifneq ($(abspath $(ATPG_DIR)),$(abspath $(REVB_ATPG_DIR)))
$(REVB_ATPG_DIR)/inputs.sha256: $(REVB_LAYOUT_TARGET) FORCE
	@for file in $(REVB_NETLIST) $(REVB_DATABASE); do \
	  test -f $$file || { echo "revb-atpg: $$file is missing; build the layout first (make revb-final)"; exit 1; }; \
	done
	$(call digest,$(REVB_NETLIST) $(REVB_DATABASE) $(ATPG_LIBERTY) $(ATPG_SOURCES) atpg/engine/faultsim.cpp \
	  $(REVB_SPARE_CONNECTIONS),seed=$(ATPG_SEED) spares=$(REVB_SPARES)$(REVB_IN_USE_DIGEST))

$(REVB_PATTERNS): $(REVB_ATPG_DIR)/inputs.sha256 $(ATPG_BUILD)/libfaultsim.so
	$(ATPG_RUN) atpg/generate.py --netlist $(REVB_NETLIST) --database $(REVB_DATABASE) \
	  $(addprefix --liberty ,$(ATPG_LIBERTY)) --macro $(SRAM) --spares '$(REVB_SPARES)' $(REVB_IN_USE) \
	  --output-dir $(@D) --seed $(ATPG_SEED) --threads 8 --jobs 8 > $(@D)/generate.log 2>&1 || { tail -40 $(@D)/generate.log; exit 1; }
	sed -n '/faults by class and unit/,$$p' $(@D)/generate.log
endif

# Planted faults come from a sequencer, a collar and a comparator too. The
# full synthesis keeps instance names on registers alone, so the sequencer
# and the comparator are drawn by their registers, and the collar, which holds
# none, by its multiplexers, the cells that drive its pin nets into the macro.
# Its function and test nets are driven from outside it.
REVB_PLANTED_UNDER := u_lane[1].u_mbist_sequencer. u_lane[3].u_param_ram.u_comparator.
REVB_PLANTED_DRIVING := u_lane[2].u_state_ram.u_collar.pin_
REVB_ATPG = $(MAKE) --no-print-directory -o $(REVB_PATTERNS) ATPG_DIR=$(REVB_ATPG_DIR) ATPG_NETLIST=$(REVB_NETLIST) \
            ATPG_DATABASE=$(REVB_DATABASE) ATPG_SIM_JOBS=4 \
            ATPG_PLANTED_ARGS="--jobs 4 $(foreach prefix,$(REVB_PLANTED_UNDER),--include-under '$(prefix)') \
              $(foreach prefix,$(REVB_PLANTED_DRIVING),--include-driving '$(prefix)')"
REVB_ATPG_CHECKS := revb-atpg-sim revb-atpg-bad-inputs revb-atpg-planted
.PHONY: revb-atpg $(REVB_ATPG_CHECKS) revb-atpg-proofs

revb-atpg: $(REVB_PATTERNS)

$(REVB_ATPG_CHECKS): revb-%: $(REVB_PATTERNS)
	@$(REVB_ATPG) $*

# Untestable faults drawn for proof as in the other databases, but none on a
# spare cell. The proof compares every register input, the spare flops' too,
# so a fault on a tie net differs at a flop that nothing reads. The spare
# cells are held instead by the generator's check above.
revb-atpg-proofs: $(REVB_PATTERNS)
	$(PYTHON) atpg/check_faults.py --faults $(REVB_ATPG_DIR)/faults.tsv --netlist $(REVB_NETLIST) --patterns $< \
	  --build-dir $(REVB_ATPG_DIR)/planted --seed $(ATPG_SEED) --draw-only --proofs $(REVB_ATPG_DIR)/proofs.tsv \
	  --no-proof-under spare_ $(REVB_IN_USE)
	$(call prove_faults,$(REVB_NETLIST),$(REVB_ATPG_DIR)/proofs.tsv,$(REVB_ATPG_DIR)/proofs)

# MBIST program
# The same program as the MBIST database's, since the sequencers and their
# run length come from the same RTL
REVB_PROGRAM := $(REVB_ATPG_DIR)/mbist_program.txt
REVB_PROGRAM_CYCLES := $(MBL_PROGRAM_CYCLES)

.PHONY: revb-program revb-program-sim revb-program-bad-inputs
revb-program: $(REVB_PROGRAM)

$(REVB_ATPG_DIR)/program.inputs.sha256: $(REVB_LAYOUT_TARGET) FORCE
	@for file in $(REVB_NETLIST) $(REVB_DATABASE); do \
	  test -f $$file || { echo "revb-program: $$file is missing; build the layout first (make revb-final)"; exit 1; }; \
	done
	$(call digest,$(REVB_NETLIST) $(REVB_DATABASE) $(ATPG_LIBERTY) $(MBL_PROGRAM_SOURCES) $(REVB_SPARE_CONNECTIONS),\
	  $(REVB_PROGRAM_CYCLES) spares=$(REVB_SPARES)$(REVB_IN_USE_DIGEST))

$(REVB_PROGRAM): $(REVB_ATPG_DIR)/program.inputs.sha256
	$(PYTHON) atpg/mbist_program.py write --netlist $(REVB_NETLIST) --database $(REVB_DATABASE) \
	  $(addprefix --liberty ,$(ATPG_LIBERTY)) --macro $(SRAM) --spares '$(REVB_SPARES)' $(REVB_IN_USE) \
	  --cycles $(REVB_PROGRAM_CYCLES) --output $@

revb-program-sim: $(REVB_PROGRAM)
	$(PYTHON) atpg/mbist_program.py apply --netlist $(REVB_NETLIST) --program $< \
	  --build-dir $(REVB_ATPG_DIR)/program_sim --threads 2 --expect-netlist

revb-program-bad-inputs: $(REVB_PROGRAM)
	$(PYTHON) atpg/tests/test_mbist_program.py --netlist $(REVB_NETLIST) --program $< \
	  --build-dir $(REVB_ATPG_DIR)/program_bad_inputs --threads 2
