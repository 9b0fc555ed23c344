# Test of revision B1

# Patterns and MBIST program
# Revision B's rules on the fixed layout, with the spares that the fix's
# connection list names taken as ordinary cells: their flops registers on
# the chains, their faults in the coverage
REVB1_ATPG_DIR := $(REVB1_DIR)/atpg

# Planted faults in the new logic as well, on the cells that drive lane 1's
# second XOFF register output and lane 2's NOR of both registers
REVB1_PLANTED_DRIVING := u_lane[1].u_grant_stage.xoff_q2 u_lane[2].u_grant_stage.xoff_none

REVB1_TEST = $(MAKE) --no-print-directory REVB_ATPG_LAYOUT=$(REVB1_DIR)/final REVB_ATPG_DIR=$(REVB1_ATPG_DIR) \
             REVB_SPARE_CONNECTIONS=$(REVB1_CONNECTIONS) \
             REVB_PLANTED_DRIVING="$(REVB_PLANTED_DRIVING) $(REVB1_PLANTED_DRIVING)"

REVB1_TEST_TARGETS := revb1-atpg revb1-atpg-sim revb1-atpg-bad-inputs revb1-atpg-planted revb1-atpg-proofs \
                      revb1-program revb1-program-sim revb1-program-bad-inputs
.PHONY: $(REVB1_TEST_TARGETS)

$(REVB1_TEST_TARGETS): revb1-%: revb1-final
	@$(REVB1_TEST) revb-$*
