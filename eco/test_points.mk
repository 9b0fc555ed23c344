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

TP_TARGETS := eco-tp eco-tp-rtl eco-tp-synth eco-tp-cells eco-tp-bench eco-tp-bench-bad
.PHONY: $(TP_TARGETS)
$(TP_TARGETS): THREADS := 4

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

.PRECIOUS: $(TP_DIR)/bench/variants/%/design.json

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
