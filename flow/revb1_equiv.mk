# Equivalence of revision B1

# The routed netlist, with the unused spares dropped and the spares in use
# kept, against revision B1's patched RTL, with test_mode free, scan_en low
# and every register paired with its own by name. Each spare flop in use is
# named after the register that it implements, the net on its Q in the
# connection list, so that it pairs with the RTL's second XOFF register.
REVB1_EQUIV_DIR := $(REVB1_DIR)/equiv
REVB1_EQUIV_JOB := tools/revb_paired.yaml

# Bad copy
# Lane 2's OR input from the second XOFF register goes back on its tie, so
# the lane grants on the first register alone. With paired registers the
# proof leaves this copy undecided, since points that differ in lane 2's
# flow update rest on registers of the reference that the netlist lacks
# (low read bits of the state SRAMs). The copy is therefore proved with free
# registers from power-up, where the difference shows at lane 2's grant
# ports, and the unchanged netlist must pass the same proof.
REVB1_BAD_JOB := tools/revb1_replace.yaml
REVB1_BAD_NET := u_lane[2].u_grant_stage.xoff_q2
REVB1_BAD_POINT := grant_(valid\[2\]|flow\[(1[6-9]|2[0-3])\])$$

.PHONY: revb1-equiv revb1-equiv-bad
revb1-equiv revb1-equiv-bad: THREADS := 4

revb1-equiv: revb1-final $(REVB1_DESIGN) $(VIEWS)
	@mkdir -p $(REVB1_EQUIV_DIR)
	$(PYTHON) scripts/drop_spares.py --netlist $(REVB1_DIR)/final/final.v --out $(REVB1_EQUIV_DIR)/dropped.v \
	  --lef $(REVB_CELL_LEF) --spare-connections $(REVB1_CONNECTIONS)
	$(PYTHON) scripts/fix_registers.py $(REVB1_EQUIV_DIR)/dropped.v $(REVB1_EQUIV_DIR)/final.v \
	  --spare-connections $(REVB1_CONNECTIONS)
	$(call prove_mbist,$(realpath $(REVB1_DIR))/equiv/routed,$(REVB1_EQUIV_DIR)/final.v,$(REVB1_RTL_FILES),\
	  $(REVB1_EQUIV_JOB),,,$(REVB_DIR)/synth/stages,equal)

revb1-equiv-bad: revb1-equiv
	$(PYTHON) scripts/fix_registers.py $(REVB1_EQUIV_DIR)/dropped.v $(REVB1_EQUIV_DIR)/bad/tied_back.v \
	  --spare-connections $(REVB1_CONNECTIONS) --tie-back '$(REVB1_BAD_NET)'
	$(call prove_mbist,$(realpath $(REVB1_DIR))/equiv/bad/unchanged,$(REVB1_EQUIV_DIR)/final.v,$(REVB1_RTL_FILES),\
	  $(REVB1_BAD_JOB),,,$(REVB_DIR)/synth/stages,equal)
	$(call prove_mbist,$(realpath $(REVB1_DIR))/equiv/bad/tied_back,$(REVB1_EQUIV_DIR)/bad/tied_back.v,\
	  $(REVB1_RTL_FILES),$(REVB1_BAD_JOB),,,$(REVB_DIR)/synth/stages,differ,$(REVB1_BAD_POINT))
