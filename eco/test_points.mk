# SRAM test points ECO

TP_DIR := $(CURDIR)/build/$(DESIGN_NAME)_eco_tp
TP_PATCH := eco/test_points.patch
TP_DESIGN := $(TP_DIR)/design.json
TP_FROZEN_RTL := $(sort $(wildcard rtl/*.sv))

# Observe registers, seven in each of the eight wrappers
TP_OBSERVE_REGISTERS := 56

# The patched sources, read from the patched design's description once it
# is written
tp_design_files = $(addprefix $(CURDIR)/,$(shell $(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(1)))
TP_RTL_FILES = $(call tp_design_files,$(TP_DESIGN))

# A netlist for the proofs against the patched RTL, the synthesized one
# unless NETLIST names another, with the synthesis stages as hints
TP_NETLIST = $(if $(NETLIST),$(abspath $(NETLIST)),$(TP_DIR)/synth/synth.v)
TP_STAGES := $(TP_DIR)/synth/stages

TP_TARGETS := eco-tp eco-tp-rtl eco-tp-synth eco-tp-cells eco-tp-bench eco-tp-bench-bad eco-tp-equiv-rtl \
              eco-tp-equiv-rtl-bad eco-tp-equiv-low eco-tp-equiv-high eco-tp-equiv-bad
.PHONY: $(TP_TARGETS)
$(TP_TARGETS): THREADS := 4
eco-tp-equiv-bad-% eco-tp-equiv-rtl-bad-%: THREADS := 4

# Every step, each run even after a failure
TP_STEPS := $(filter-out eco-tp,$(TP_TARGETS))

eco-tp:
	@$(PYTHON) scripts/run_steps.py --name eco_tp $(TP_STEPS)

# Patched RTL
# A copy of rtl/ with the patch applied, and the design description that
# points at it
eco-tp-rtl: $(TP_DESIGN)

$(TP_DIR)/rtl.sha256: FORCE
	$(call digest,$(TP_PATCH) $(TP_FROZEN_RTL) design.json scripts/patched_design.py)

# Copy and patch: folder, patch
define patched_copy
	rm -rf $(1)/rtl
	cp -r rtl $(1)/rtl
	patch -p1 -s --no-backup-if-mismatch -d $(1) < $(2)
	$(PYTHON) scripts/patched_design.py --rtl-dir $(1)/rtl --output $(1)/design.json
endef

$(TP_DESIGN): $(TP_DIR)/rtl.sha256
	$(call patched_copy,$(TP_DIR),$(TP_PATCH))

# Bad variants of the patch, each in a folder named after it
define variant_copy
	rm -rf $(@D) && mkdir -p $(@D)
	$(PYTHON) scripts/test_point_variants.py --patch $(TP_PATCH) --variant $* --output $(@D)/test_points.patch
	$(call patched_copy,$(@D),$(@D)/test_points.patch)
endef

$(TP_DIR)/bench/variants/%/design.json: $(TP_DESIGN) scripts/test_point_variants.py
	$(variant_copy)

$(TP_DIR)/equiv_rtl_bad/%/design.json: $(TP_DESIGN) scripts/test_point_variants.py
	$(variant_copy)

.PRECIOUS: $(TP_DIR)/bench/variants/%/design.json $(TP_DIR)/equiv_rtl_bad/%/design.json \
           $(TP_DIR)/equiv_rtl_bad/%/patched.gates.v

# Synthesis
# The whole patched RTL as the frozen RTL is synthesized, then the observe
# registers in the netlist
eco-tp-synth: $(TP_DIR)/synth/synth.v

$(TP_DIR)/synth/inputs.sha256: $(TP_DESIGN) $(VIEWS) FORCE
	$(call digest,$(TP_RTL_FILES) tools/synth.tcl $(SDC_FILE) $(SYNTH_LIBS) $(SYNTH_LEFS),\
	  FLOWS_PER_LANE=$(FLOWS_PER_LANE) $(DONT_USE_CELLS))

$(TP_DIR)/synth/synth.v: RTL_FILES = $(TP_RTL_FILES)
$(TP_DIR)/synth/synth.v: THREADS := 4
$(TP_DIR)/synth/synth.v: $(TP_DIR)/synth/inputs.sha256
	rm -rf $(@D)/stages $(@D)/run.json
	$(call synthesize,$(@D))
	$(PYTHON) scripts/test_point_registers.py --registers $(@D)/registers.tsv --netlist $@ \
	  --expect $(TP_OBSERVE_REGISTERS)

# Test points alone
# One gate netlist for each width, for the layout to place beside each SRAM.
# Each module is named after its width, so that the layout can read both.
TP_WIDTHS := 51 50
TP_CELLS_DIR := $(TP_DIR)/test_points
TP_CELL_NETLISTS := $(TP_WIDTHS:%=$(TP_CELLS_DIR)/test_points_%.v)

eco-tp-cells: $(TP_CELL_NETLISTS) $(KIT_UPDATE_DIR)/kit_update.rpt
	$(PYTHON) scripts/count_test_point_cells.py $(addprefix --netlist ,$(TP_CELL_NETLISTS)) --banned $(KIT_BANNED_CELLS)

$(TP_CELLS_DIR)/inputs.sha256: $(TP_DESIGN) $(VIEWS) FORCE
	$(call digest,$(TP_DIR)/rtl/sram_test_points.sv tools/synth_test_points.tcl $(SYNTH_LIBS) $(SYNTH_LEFS),\
	  $(TP_WIDTHS) $(DONT_USE_CELLS))

$(TP_CELL_NETLISTS): THREADS := 4
$(TP_CELL_NETLISTS): $(TP_CELLS_DIR)/test_points_%.v: $(TP_CELLS_DIR)/inputs.sha256
	$(call synthesize_test_points,$(@D),$*,$(TP_DIR)/rtl/sram_test_points.sv)
	sed -i 's/^module sram_test_points(/module sram_test_points_$*(/' $@
	grep -q '^module sram_test_points_$*(' $@

# Testbench
# Every tap of the eight SRAMs in test mode, and the observe registers held
# at 0 in functional operation
eco-tp-bench: $(TP_DESIGN)
	$(PYTHON) scripts/check_test_points.py --design $< --build-dir $(TP_DIR)/bench

# The testbench's bad inputs, two taps swapped between registers and a tap
# left ungated, each of which it must fail
TP_BENCH_VARIANTS := swapped_taps ungated_tap

eco-tp-bench-bad: $(TP_BENCH_VARIANTS:%=$(TP_DIR)/bench/variants/%/design.json)
	$(PYTHON) tests/test_check_test_points.py \
	  $(foreach variant,$(TP_BENCH_VARIANTS),--variant $(variant)=$(TP_DIR)/bench/variants/$(variant)/design.json) \
	  --build-dir $(TP_DIR)/bench/variants

# RTL proof
# The patched RTL with test_mode and scan_en low against the frozen RTL:
# every output, every SRAM pin, and the observe registers' inputs, which the
# frozen side holds at 0
TP_GATES := $(TP_DIR)/equiv_gates/patched.gates.v

eco-tp-equiv-rtl: $(TP_GATES)
	$(call prove_test_points,$(realpath $(TP_DIR))/equiv_rtl,$<,$(RTL_FILES),tools/test_points_rtl.yaml,tie-low,,equal)

$(TP_GATES): $(TP_DESIGN) $(VIEWS) tools/generic_gates.tcl
	$(call generic_gates,$@,$(TP_RTL_FILES))

$(TP_DIR)/equiv_rtl_bad/%/patched.gates.v: $(TP_DIR)/equiv_rtl_bad/%/design.json $(VIEWS) tools/generic_gates.tcl
	$(call generic_gates,$@,$(call tp_design_files,$<))

# The proof's bad inputs: a wrapper whose reset is disturbed and a tap left
# ungated, each of which it must tell apart from the frozen RTL
TP_RTL_VARIANTS := reset_on_test_mode ungated_tap
TP_DIFFER_AT_reset_on_test_mode :=
TP_DIFFER_AT_ungated_tap := observe_lane

eco-tp-equiv-rtl-bad: $(TP_RTL_VARIANTS:%=eco-tp-equiv-rtl-bad-%)

eco-tp-equiv-rtl-bad-%: $(TP_DIR)/equiv_rtl_bad/%/patched.gates.v
	$(call prove_test_points,$(realpath $(TP_DIR))/equiv_rtl_bad/$*/proof,$<,$(RTL_FILES),tools/test_points_rtl.yaml,\
	  tie-low,,differ,$(TP_DIFFER_AT_$*))

# Netlist proofs
# NETLIST against the patched RTL with test_mode low, and with test_mode
# high and scan_en low, the observe registers' inputs compared as outputs
TP_NETLIST_BUILT = $(filter $(TP_DIR)/synth/synth.v,$(TP_NETLIST))

eco-tp-equiv-low eco-tp-equiv-high: eco-tp-equiv-%: $(TP_DESIGN) $(VIEWS) $(TP_NETLIST_BUILT)
	@test -f $(TP_NETLIST) || { echo "eco-tp-equiv-$*: $(TP_NETLIST) is missing"; exit 1; }
	$(call prove_test_points,$(realpath $(TP_DIR))/equiv_$*,$(TP_NETLIST),$(TP_RTL_FILES),tools/test_points_$*.yaml,,\
	  $(TP_STAGES),equal)

# The high proof's bad inputs, copies of NETLIST with one tap moved to
# another lane's net and one AND gate held by scan_en in place of test_mode,
# each of which it must fail at the observe register that they change
TP_BAD_NETLISTS := moved_tap scan_en_gate

eco-tp-equiv-bad: $(TP_DESIGN) $(VIEWS) $(TP_NETLIST_BUILT)
	rm -rf $(TP_DIR)/equiv_bad && mkdir -p $(TP_DIR)/equiv_bad
	$(PYTHON) scripts/test_point_netlists.py $(TP_NETLIST) --output-dir $(TP_DIR)/equiv_bad/netlists
	@status=0; for copy in $(TP_BAD_NETLISTS); do \
	  $(MAKE) --no-print-directory eco-tp-equiv-bad-$$copy || status=1; \
	done; exit $$status

eco-tp-equiv-bad-%:
	$(call prove_test_points,$(realpath $(TP_DIR))/equiv_bad/$*,$(TP_DIR)/equiv_bad/netlists/$*.v,$(TP_RTL_FILES),\
	  tools/test_points_high.yaml,,$(TP_STAGES),differ,$(strip $(file <$(TP_DIR)/equiv_bad/netlists/$*.expect)))
