# Memory built-in self-test ECO

MBIST_DIR := $(CURDIR)/build/$(DESIGN_NAME)_eco_mbist
MBIST_PATCHES := $(TP_PATCH) eco/mbist.patch
MBIST_DESIGN := $(MBIST_DIR)/design.json

# The release bench runs the memory test in place of its second random run
MBIST_BENCH_RUN := "+test=random +seed=2" "+test=mbist +seed=2"

# MBIST registers: 26 in each lane's sequencer, the fail flag of each of the
# eight SRAMs and the decoder's run register
MBIST_REGISTERS := 113

MBIST_RTL_FILES = $(call tp_design_files,$(MBIST_DESIGN))

MBIST_TARGETS := eco-mbist eco-mbist-rtl eco-mbist-synth eco-mbist-cells eco-mbist-equiv-rtl eco-mbist-equiv-rtl-bad \
                 eco-mbist-equiv-high eco-mbist-equiv-low eco-mbist-equiv-bad
.PHONY: $(MBIST_TARGETS)
$(MBIST_TARGETS): THREADS := 4
eco-mbist-equiv-rtl-bad-% eco-mbist-equiv-bad-%: THREADS := 4

# Every step, each run even after a failure
MBIST_STEPS := $(filter-out eco-mbist,$(MBIST_TARGETS))

eco-mbist:
	@$(PYTHON) scripts/run_steps.py --name eco_mbist $(MBIST_STEPS)

# Patched RTL
# One copy of rtl/ with the test-point patch and then the MBIST patch
# applied, and the design description that points at it
eco-mbist-rtl: $(MBIST_DESIGN)

$(MBIST_DIR)/rtl.sha256: FORCE
	$(call digest,$(MBIST_PATCHES) $(TP_FROZEN_RTL) design.json scripts/patched_design.py)

# Copy and patch: folder, patches in order
define mbist_copy
	rm -rf $(1)/rtl
	cp -r rtl $(1)/rtl
	$(foreach patch,$(2),patch -p1 -s --no-backup-if-mismatch -d $(1) < $(patch) &&) true
	$(PYTHON) scripts/patched_design.py --rtl-dir $(1)/rtl --output $(1)/design.json --replace-run $(MBIST_BENCH_RUN)
endef

$(MBIST_DESIGN): $(MBIST_DIR)/rtl.sha256
	$(call mbist_copy,$(MBIST_DIR),$(MBIST_PATCHES))

# Synthesis
# The whole patched RTL as the frozen RTL is synthesized, then the MBIST
# registers and the observe registers in the netlist
eco-mbist-synth: $(MBIST_DIR)/synth/synth.v

$(MBIST_DIR)/synth/inputs.sha256: $(MBIST_DESIGN) $(VIEWS) FORCE
	$(call digest,$(MBIST_RTL_FILES) tools/synth.tcl $(SDC_FILE) $(SYNTH_LIBS) $(SYNTH_LEFS),\
	  FLOWS_PER_LANE=$(FLOWS_PER_LANE) $(DONT_USE_CELLS))

$(MBIST_DIR)/synth/synth.v: RTL_FILES = $(MBIST_RTL_FILES)
$(MBIST_DIR)/synth/synth.v: THREADS := 4
$(MBIST_DIR)/synth/synth.v: $(MBIST_DIR)/synth/inputs.sha256
	rm -rf $(@D)/stages $(@D)/run.json
	$(call synthesize,$(@D))
	$(PYTHON) scripts/mbist_registers.py --registers $(@D)/registers.tsv --netlist $@ --expect $(MBIST_REGISTERS)
	$(PYTHON) scripts/test_point_registers.py --registers $(@D)/registers.tsv --netlist $@ \
	  --expect $(TP_OBSERVE_REGISTERS)

# Modules alone
# One gate netlist for each module and parameter, which the layout inserts
# beside the block's registers. Each module is named after its variant, so
# that the layout can read all of them.
MBIST_CELLS_DIR := $(MBIST_DIR)/cells
MBIST_VARIANTS := mbist_sequencer sram_collar_state sram_collar_param sram_comparator_state sram_comparator_param \
                  mbist_control
MBIST_CELL_NETLISTS := $(MBIST_VARIANTS:%=$(MBIST_CELLS_DIR)/%.v)

# Variant: module and parameters
MBIST_MODULE_mbist_sequencer := mbist_sequencer
MBIST_MODULE_sram_collar_state := sram_collar
MBIST_PARAMETERS_sram_collar_state := PORT0_READS=1
MBIST_MODULE_sram_collar_param := sram_collar
MBIST_PARAMETERS_sram_collar_param := PORT0_READS=0
MBIST_MODULE_sram_comparator_state := sram_comparator
MBIST_PARAMETERS_sram_comparator_state := PORT0_READS=1
MBIST_MODULE_sram_comparator_param := sram_comparator
MBIST_PARAMETERS_sram_comparator_param := PORT0_READS=0
MBIST_MODULE_mbist_control := mbist_control

# Register bits of each variant
MBIST_CELL_REGISTERS := mbist_sequencer=26 sram_collar_state=0 sram_collar_param=0 sram_comparator_state=1 \
                        sram_comparator_param=1 mbist_control=1

# The collar and the comparator form their words with mbist_word
MBIST_WORD_RTL = $(MBIST_DIR)/rtl/mbist_word.sv
MBIST_MODULE_RTL = $(sort $(foreach variant,$(MBIST_VARIANTS),$(MBIST_DIR)/rtl/$(MBIST_MODULE_$(variant)).sv) \
                     $(MBIST_WORD_RTL))

# The layout may insert no cell that the kit update bars, so the modules
# leave those unused beside the platform's list. Left to the platform's list
# alone, the sequencer took an a22oi_1 and an o2bb2ai_1.
MBIST_DONT_USE = $(DONT_USE_CELLS) $(shell sed -n 's/^\(sky130_[a-z0-9_]*\).*/\1/p' $(KIT_BANNED_CELLS))

eco-mbist-cells: $(MBIST_CELL_NETLISTS) $(KIT_UPDATE_DIR)/kit_update.rpt
	$(PYTHON) scripts/count_mbist_cells.py $(foreach variant,$(MBIST_VARIANTS),--netlist $(variant)=$(MBIST_CELLS_DIR)/$(variant).v) \
	  $(addprefix --registers ,$(MBIST_CELL_REGISTERS)) --registers-dir $(MBIST_CELLS_DIR) --banned $(KIT_BANNED_CELLS)

$(MBIST_CELLS_DIR)/inputs.sha256: $(MBIST_DESIGN) $(VIEWS) $(KIT_UPDATE_DIR)/kit_update.rpt FORCE
	$(call digest,$(MBIST_MODULE_RTL) tools/synth_module.tcl $(SYNTH_LIBS) $(SYNTH_LEFS) $(KIT_BANNED_CELLS),\
	  $(foreach variant,$(MBIST_VARIANTS),$(variant)=$(MBIST_MODULE_$(variant)):$(MBIST_PARAMETERS_$(variant))) \
	  $(DONT_USE_CELLS))

$(MBIST_CELL_NETLISTS): THREADS := 4
$(MBIST_CELL_NETLISTS): $(MBIST_CELLS_DIR)/%.v: $(MBIST_CELLS_DIR)/inputs.sha256
	$(call synthesize_module,$(@D),$*,$(MBIST_MODULE_$*),$(MBIST_PARAMETERS_$*),\
	  $(MBIST_DIR)/rtl/$(MBIST_MODULE_$*).sv $(MBIST_WORD_RTL),\
	  $(MBIST_DONT_USE))
	sed -i 's/^module $(MBIST_MODULE_$*)(/module $*(/' $@
	grep -q '^module $*(' $@

# RTL proof
# The patched RTL with test_mode and scan_en low against the test points'
# RTL: every output, every SRAM pin, and the observe registers' inputs on
# both sides. The MBIST registers have no counterpart there and must reach
# nothing while test_mode is low, whatever they hold, so the proof takes them
# as a free input. From a reset alone a collar on the run register would
# pass, since nothing sets run while test_mode is low.
MBIST_GATES := $(MBIST_DIR)/equiv_gates/patched.gates.v

eco-mbist-equiv-rtl: $(MBIST_GATES) $(TP_DESIGN)
	$(call prove_mbist,$(realpath $(MBIST_DIR))/equiv_rtl,$<,$(TP_RTL_FILES),tools/test_points_rtl.yaml,,free,,equal)

$(MBIST_GATES): $(MBIST_DESIGN) $(VIEWS) tools/generic_gates.tcl
	$(call generic_gates,$@,$(MBIST_RTL_FILES))

# Bad variants of the patch, each in a folder named after it
define mbist_variant_copy
	rm -rf $(@D) && mkdir -p $(@D)
	$(PYTHON) scripts/mbist_variants.py --patch eco/mbist.patch --variant $* --output $(@D)/mbist.patch
	$(call mbist_copy,$(@D),$(TP_PATCH) $(@D)/mbist.patch)
endef

$(MBIST_DIR)/equiv_rtl_bad/%/design.json: $(MBIST_DESIGN) scripts/mbist_variants.py
	$(mbist_variant_copy)

$(MBIST_DIR)/equiv_rtl_bad/%/patched.gates.v: $(MBIST_DIR)/equiv_rtl_bad/%/design.json $(VIEWS) tools/generic_gates.tcl
	$(call generic_gates,$@,$(call tp_design_files,$<))

.PRECIOUS: $(MBIST_DIR)/equiv_rtl_bad/%/design.json $(MBIST_DIR)/equiv_rtl_bad/%/patched.gates.v

# The proof's bad inputs: the parameter SRAMs' collars selected by the run
# register alone, and MBIST_START taken with test_mode low, each of which it
# must tell apart from the test points' RTL
MBIST_RTL_VARIANTS := collar_on_run start_without_test_mode
MBIST_DIFFER_AT_collar_on_run := u_lane\[[0-3]\]\.u_param_ram\.u_macro\.
MBIST_DIFFER_AT_start_without_test_mode := sts_

eco-mbist-equiv-rtl-bad:
	@status=0; for variant in $(MBIST_RTL_VARIANTS); do \
	  $(MAKE) --no-print-directory eco-mbist-equiv-rtl-bad-$$variant || status=1; \
	done; exit $$status

eco-mbist-equiv-rtl-bad-%: $(MBIST_DIR)/equiv_rtl_bad/%/patched.gates.v $(TP_DESIGN)
	$(call prove_mbist,$(realpath $(MBIST_DIR))/equiv_rtl_bad/$*/proof,$<,$(TP_RTL_FILES),tools/test_points_rtl.yaml,\
	  ,free,,differ,$(MBIST_DIFFER_AT_$*))

# Netlist proofs
# NETLIST against the patched RTL with test_mode high and scan_en low, once
# with the registers free and once with every register paired with its own
# by name, and with test_mode low against the test-point database's routed
# netlist. A paired proof reports a bad copy's change at a status entry only
# as inconclusive, since the reference's status entries pair by behaviour, so
# the bad copies take the free proof.
MBIST_NETLIST = $(if $(NETLIST),$(abspath $(NETLIST)),$(MBIST_DIR)/synth/synth.v)
MBIST_NETLIST_BUILT = $(filter $(MBIST_DIR)/synth/synth.v,$(MBIST_NETLIST))
MBIST_STAGES := $(MBIST_DIR)/synth/stages

eco-mbist-equiv-high: $(MBIST_DESIGN) $(VIEWS) $(MBIST_NETLIST_BUILT)
	@test -f $(MBIST_NETLIST) || { echo "eco-mbist-equiv-high: $(MBIST_NETLIST) is missing"; exit 1; }
	$(call prove_mbist,$(realpath $(MBIST_DIR))/equiv_high,$(MBIST_NETLIST),$(MBIST_RTL_FILES),tools/test_points_high.yaml,,,\
	  $(MBIST_STAGES),equal)
	$(call prove_mbist,$(realpath $(MBIST_DIR))/equiv_high_paired,$(MBIST_NETLIST),$(MBIST_RTL_FILES),tools/mbist_paired.yaml,,,\
	  $(MBIST_STAGES),equal)

# Gates against gates: the test-point database's netlist as the golden, with
# the netlist's MBIST registers free
MBIST_TP_NETLIST := $(TP_DIR)/final/final.v

eco-mbist-equiv-low: $(MBIST_DESIGN) $(VIEWS) $(MBIST_NETLIST_BUILT)
	@test -f $(MBIST_NETLIST) || { echo "eco-mbist-equiv-low: $(MBIST_NETLIST) is missing"; exit 1; }
	@test -f $(MBIST_TP_NETLIST) || { echo "eco-mbist-equiv-low: $(MBIST_TP_NETLIST) is missing"; exit 1; }
	$(call prove_mbist,$(realpath $(MBIST_DIR))/equiv_low,$(MBIST_NETLIST),$(MBIST_TP_NETLIST),tools/mbist_low.yaml,netlist,\
	  free,,equal)

# The high proof's bad inputs, copies of NETLIST with one collar
# multiplexer's data inputs swapped and one status entry's flag bit loaded as
# another entry's, each of which it must fail where they change
MBIST_BAD_NETLISTS := collar_swap status_entry

eco-mbist-equiv-bad: $(MBIST_DESIGN) $(VIEWS) $(MBIST_NETLIST_BUILT)
	@test -f $(MBIST_NETLIST) || { echo "eco-mbist-equiv-bad: $(MBIST_NETLIST) is missing"; exit 1; }
	rm -rf $(MBIST_DIR)/equiv_bad && mkdir -p $(MBIST_DIR)/equiv_bad
	$(PYTHON) scripts/mbist_netlists.py $(MBIST_NETLIST) --output-dir $(MBIST_DIR)/equiv_bad/netlists
	@status=0; for copy in $(MBIST_BAD_NETLISTS); do \
	  $(MAKE) --no-print-directory eco-mbist-equiv-bad-$$copy || status=1; \
	done; exit $$status

eco-mbist-equiv-bad-%:
	$(call prove_mbist,$(realpath $(MBIST_DIR))/equiv_bad/$*,$(MBIST_DIR)/equiv_bad/netlists/$*.v,$(MBIST_RTL_FILES),\
	  tools/test_points_high.yaml,,,$(MBIST_STAGES),differ,$(strip $(file <$(MBIST_DIR)/equiv_bad/netlists/$*.expect)))
