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

MBIST_TARGETS := eco-mbist eco-mbist-rtl eco-mbist-synth
.PHONY: $(MBIST_TARGETS)
$(MBIST_TARGETS): THREADS := 4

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
