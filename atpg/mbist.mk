# Test of the MBIST database

# Stuck-at patterns
# By the same rules as the other databases, with planted faults drawn from a
# sequencer, a collar and a comparator too. Every step keeps to 8 threads.
MBL_PLANTED_UNDER := u_lane[1].u_mbist_sequencer. u_lane[2].u_state_ram.u_collar. \
                     u_lane[3].u_param_ram.u_comparator.
MBL_ATPG = $(MAKE) --no-print-directory ATPG_DIR=$(MBL_DIR)/atpg ATPG_NETLIST=$(MBL_DIR)/final/final.v \
           ATPG_DATABASE=$(MBL_DIR)/final/final.def ATPG_THREADS=8 ATPG_JOBS=8 ATPG_SIM_JOBS=4 \
           ATPG_PLANTED_ARGS="--jobs 4 $(foreach prefix,$(MBL_PLANTED_UNDER),--include-under '$(prefix)')"
MBL_ATPG_TARGETS := eco-mbist-atpg eco-mbist-atpg-sim eco-mbist-atpg-bad-inputs eco-mbist-atpg-planted \
                    eco-mbist-atpg-proofs
.PHONY: $(MBL_ATPG_TARGETS)

$(MBL_ATPG_TARGETS): eco-mbist-%: $(MBL_DIR)/final/final.gds
	@$(MBL_ATPG) $*

# MBIST program
# The tester's run of the memory self-test through the chains alone: a load
# with run set and every other register at its reset value, the run at
# 12.8 ns, and an unload that reads the four done and eight fail flags. The
# run takes 38 cycles (0.5 us) more than the test's 15,362 as a margin on
# the count, since done and fail hold once set.
MBL_PROGRAM := $(MBL_DIR)/atpg/mbist_program.txt
MBL_PROGRAM_CYCLES := 15400
MBL_PROGRAM_SOURCES := $(addprefix atpg/,mbist_program.py chains.py model.py liberty.py netlist.py)

.PHONY: eco-mbist-program eco-mbist-program-sim eco-mbist-program-bad-inputs
eco-mbist-program: $(MBL_PROGRAM)

$(MBL_DIR)/atpg/program.inputs.sha256: $(MBL_DIR)/final/final.gds FORCE
	$(call digest,$(MBL_DIR)/final/final.v $(MBL_DIR)/final/final.def $(ATPG_LIBERTY) $(MBL_PROGRAM_SOURCES),\
	  $(MBL_PROGRAM_CYCLES))

$(MBL_PROGRAM): $(MBL_DIR)/atpg/program.inputs.sha256
	$(PYTHON) atpg/mbist_program.py write --netlist $(MBL_DIR)/final/final.v --database $(MBL_DIR)/final/final.def \
	  $(addprefix --liberty ,$(ATPG_LIBERTY)) --macro $(SRAM) --cycles $(MBL_PROGRAM_CYCLES) --output $@

# The program on the final netlist with the kit's cell and SRAM models
eco-mbist-program-sim: $(MBL_PROGRAM)
	$(PYTHON) atpg/mbist_program.py apply --netlist $(MBL_DIR)/final/final.v --program $< \
	  --build-dir $(MBL_DIR)/atpg/program_sim --threads 2 --expect-netlist

# Bad inputs, each of which must fail: a run one cycle short, a fail flag
# expected set, a macro address pin stuck at 0 and a truncated file
eco-mbist-program-bad-inputs: $(MBL_PROGRAM)
	$(PYTHON) atpg/tests/test_mbist_program.py --netlist $(MBL_DIR)/final/final.v --program $< \
	  --build-dir $(MBL_DIR)/atpg/program_bad_inputs --threads 2
