# Revision B
# The patched RTL of the MBIST database synthesized and laid out anew by the
# frozen flow's stages, on the updated kit, with its own floorplan settings
# and spare cells. Each stage runs in a make of its own with the revision's
# build folder and settings, so that the frozen flow's recipes serve both.

REVB_DIR := $(CURDIR)/build/$(DESIGN_NAME)_revb
REVB_CONFIG := $(CURDIR)/flow/revb/config.mk
REVB_THREADS := 6

# The second layout differs by its global placement seed alone
REVB_SEED_DIR := $(CURDIR)/build/$(DESIGN_NAME)_revb_seed2
REVB_SEED := 2

# What every stage needs first: the patched RTL and the kit update. make
# signoff makes them before it starts revision B beside the ECO chain, and
# then leaves them out, so that the two never rewrite a digest at once.
REVB_PREREQS ?= $(MBIST_DESIGN) kit-update

# Stage: target, build folder and extra settings
define revb_stage
	@$(MAKE) --no-print-directory -f $(CURDIR)/Makefile $(1) REVISION_B=1 BUILD_DIR=$(2) CONFIG=$(REVB_CONFIG) \
	  THREADS=$(REVB_THREADS) NUM_CORES=$(REVB_THREADS) RTL_FILES="$(MBIST_RTL_FILES)" $(3)
endef

REVB_STAGES := synth floorplan global_place place cts route final
REVB_TARGETS := $(addprefix revb-,$(REVB_STAGES)) $(addprefix revb-seed-,$(REVB_STAGES))
.PHONY: $(REVB_TARGETS)

$(addprefix revb-,$(REVB_STAGES)): revb-%: $(REVB_PREREQS)
	$(call revb_stage,$*,$(REVB_DIR))

$(addprefix revb-seed-,$(REVB_STAGES)): revb-seed-%: $(REVB_PREREQS)
	$(call revb_stage,$*,$(REVB_SEED_DIR),GLOBAL_PLACEMENT_ARGS="-random_seed $(REVB_SEED)")

# Settings of the stages, read in the revision's own make only
ifdef REVISION_B
FLOORPLAN_GEOMETRY ?= $(CURDIR)/flow/revb/floorplan.tcl

# Floorplan: the spare cells go in after the power grid, before global
# placement
STAGE_INPUTS = $(FLOORPLAN_GEOMETRY) $(CURDIR)/flow/keep_registers.tcl $(CURDIR)/flow/spare_cells.tcl $(KIT_BANNED_CELLS) $(KIT_SET_RC)

define FLOORPLAN_FINISH
DB_FILE=$(ORFS_RESULTS)/2_floorplan.odb OUT_DB=$(ORFS_RESULTS)/2_floorplan.odb SPARE_LIST=$(@D)/spares.tsv \
	FLOORPLAN_GEOMETRY=$(FLOORPLAN_GEOMETRY) BANNED_CELLS=$(KIT_BANNED_CELLS) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" $(LAYOUT_SHELL) flow/spare_cells.tcl > $(@D)/spare_cells.log 2>&1 \
	  || { tail -20 $(@D)/spare_cells.log; exit 1; }
	grep '^spare_cells: .* spare cells' $(@D)/spare_cells.log
endef

# Scan hold: the updated kit's wire capacitances, and the cells of the
# repair held, so that the later func repairs leave them
SCAN_HOLD_SETTINGS = LAYER_PARASITICS_FILE=$(KIT_SET_RC) KEEP_SCAN_HOLD=1

endif

# Timing and clock trees of a revision B layout under the updated rules, in
# all four modes, with at least 0.4 ns of setup at ss: target prefix,
# folder, further options of the clock-tree check
REVB_MODES := func scan_shift scan_capture mbist
REVB_SDC_FILES := $(foreach mode,$(REVB_MODES),$(ECO_SDC_$(mode)))
REVB_SETUP_AIM := 0.4

define revb_layout_checks
.PHONY: $(1)-timing $(1)-clocks $(1)-slew $(1)-overflow
$(1)-timing: $(2)/final/timing.rpt

$(2)/final/timing.inputs.sha256: $(1)-final FORCE
	$$(call digest,$(2)/final/final.def $$(ECO_KIT) $$(REVB_SDC_FILES) flow/eco/timing.tcl \
	  scripts/extract_parasitics.tcl,$$(REVB_SETUP_AIM))

$(2)/final/timing.rpt: private ECO_SETUP_AIM := $$(REVB_SETUP_AIM)
$(2)/final/timing.rpt: private ECO_MODES := $$(REVB_MODES)
$(2)/final/timing.rpt: private THREADS := $$(REVB_THREADS)
$(2)/final/timing.rpt: $(2)/final/timing.inputs.sha256
	$$(call eco_timing,$$(@D),$(2)/final/final.odb,$(2)/final/final.def,1)

$(1)-clocks: $(2)/final/timing.rpt
	@RC_RULES_DIR=$$(KIT_UPDATED_RULES) $$(PYTHON) scripts/check_clock_trees.py --def $(2)/final/final.def \
	  --spef-dir $(2)/final $(3) \
	  --build-dir $(2)/final/clocks > $(2)/final/clocks.rpt 2>&1; status=$$$$?; \
	cat $(2)/final/clocks.rpt; test $$$$status -eq 0
	@! grep 'margin to 3.3 ns -' $(2)/final/clocks.rpt || { echo "revb: a tree is over 3.3 ns"; exit 1; }

# Worst register clock-pin slew at tt within 135 ps, ss and ff reported
$(1)-slew: $(2)/final/timing.rpt
	$$(PYTHON) scripts/check_clock_slew.py --db $(2)/final/final.odb --spef-dir $(2)/final \
	  --sram-lib $$(VIEWS_DIR)/$$(SRAM).lib --layout-shell $$(OPENROAD_EXE) --threads 2 --build-dir $(2)/final/slew

# The last global routing pass must end without overflow
$(1)-overflow: $(1)-final
	$$(PYTHON) tools/check_route_log.py $(2)/orfs/logs/sky130hd/$$(DESIGN_NAME)/base/5_1_grt.log
endef

$(eval $(call revb_layout_checks,revb,$(REVB_DIR)))
$(eval $(call revb_layout_checks,revb-seed,$(REVB_SEED_DIR)))

# Spare cells
# Every spare of the list that the floorplan step wrote stands in the routed
# layout as placed, tied to its own group's tie cell, with no reader; the
# hand-off list comes from the routed DEF. The check's own bad layouts run
# beside it, and a copy of the routed layout with one spare output read by
# a buffer, which it must fail.
REVB_CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

.PHONY: revb-spares revb-spares-bad-inputs revb-barred
revb-spares: revb-final
	$(PYTHON) scripts/check_spares.py --list $(REVB_DIR)/floorplan/spares.tsv --def $(REVB_DIR)/final/final.def \
	  --netlist $(REVB_DIR)/final/final.v --lef $(REVB_CELL_LEF) --report $(REVB_DIR)/final/spares.rpt \
	  --write-list $(REVB_DIR)/final/spares.txt

revb-spares-bad-inputs: revb-spares
	$(PYTHON) tests/test_check_spares.py --build-dir $(REVB_DIR)/spares_bad --lef $(REVB_CELL_LEF)
	$(PYTHON) tests/test_spares_routed_copy.py --list $(REVB_DIR)/floorplan/spares.tsv \
	  --def $(REVB_DIR)/final/final.def --netlist $(REVB_DIR)/final/final.v --lef $(REVB_CELL_LEF) \
	  --build-dir $(REVB_DIR)/spares_bad/routed_copy

# No instance of the routed layout is of a cell that the kit update bars
revb-barred: revb-final
	@barred=$$(sed -n 's/^\(sky130_[a-z0-9_]*\).*/\1/p' $(KIT_BANNED_CELLS) | paste -sd'|'); \
	test -n "$$barred" || { echo "revb: no barred cells read from $(KIT_BANNED_CELLS)"; exit 1; }; \
	count=$$(grep -cE "^ *($$barred) " $(REVB_DIR)/final/final.v); \
	echo "revb: $$count instances of barred cells in $(REVB_DIR)/final/final.v"; test $$count -eq 0

# Equivalence
# The routed netlist without its spares against the patched RTL, with
# test_mode free, scan_en low and every register paired with its own by
# name, after the spare check has shown that nothing reads a spare. The bad
# input is a copy with the nets of two address pins of lane 1's state SRAM
# swapped, which must differ there; the collar's logic in this netlist is no
# plain multiplexer, whose inputs the MBIST database's copy swaps.
.PHONY: revb-equiv revb-equiv-bad revb-equiv-place
revb-equiv: revb-spares $(VIEWS)
	@mkdir -p $(REVB_DIR)/equiv
	$(PYTHON) scripts/drop_spares.py --netlist $(REVB_DIR)/final/final.v --out $(REVB_DIR)/equiv/final.v \
	  --lef $(REVB_CELL_LEF)
	$(call prove_mbist,$(realpath $(REVB_DIR))/equiv/routed,$(REVB_DIR)/equiv/final.v,$(MBIST_RTL_FILES),\
	  tools/revb_paired.yaml,,,$(REVB_DIR)/synth/stages,equal)

revb-equiv-bad: revb-equiv
	rm -rf $(REVB_DIR)/equiv/bad && mkdir -p $(REVB_DIR)/equiv/bad
	$(PYTHON) scripts/mbist_netlists.py $(REVB_DIR)/equiv/final.v --output-dir $(REVB_DIR)/equiv/bad/netlists \
	  --copies pin_swap
	@$(MAKE) --no-print-directory revb-equiv-bad-pin_swap

.PHONY: revb-equiv-bad-pin_swap
revb-equiv-bad-pin_swap:
	$(call prove_mbist,$(realpath $(REVB_DIR))/equiv/bad/pin_swap,$(REVB_DIR)/equiv/bad/netlists/pin_swap.v,\
	  $(MBIST_RTL_FILES),tools/revb_paired.yaml,,,$(REVB_DIR)/synth/stages,differ,$(strip \
	  $(file <$(REVB_DIR)/equiv/bad/netlists/pin_swap.expect)))

# The placed netlist, scan stitched, as CI proves it
revb-equiv-place: revb-global_place $(VIEWS)
	@mkdir -p $(REVB_DIR)/equiv_place
	DB_FILE=$(REVB_DIR)/global_place/global_place.odb NETLIST_FILE=$(REVB_DIR)/equiv_place/placed.v \
	  $(LAYOUT_SHELL) flow/write_netlist.tcl > $(REVB_DIR)/equiv_place/write.log 2>&1
	DB_FILE=$(REVB_DIR)/global_place/global_place.odb DEF_FILE=$(REVB_DIR)/equiv_place/placed.def \
	  $(LAYOUT_SHELL) flow/write_def.tcl > $(REVB_DIR)/equiv_place/write_def.log 2>&1
	$(PYTHON) scripts/check_spares.py --list $(REVB_DIR)/floorplan/spares.tsv --def $(REVB_DIR)/equiv_place/placed.def \
	  --netlist $(REVB_DIR)/equiv_place/placed.v --lef $(REVB_CELL_LEF) --report $(REVB_DIR)/equiv_place/spares.rpt
	$(PYTHON) scripts/drop_spares.py --netlist $(REVB_DIR)/equiv_place/placed.v --out $(REVB_DIR)/equiv_place/net.v \
	  --lef $(REVB_CELL_LEF)
	$(call prove_mbist,$(realpath $(REVB_DIR))/equiv_place/proof,$(REVB_DIR)/equiv_place/net.v,$(MBIST_RTL_FILES),\
	  tools/revb_paired.yaml,,,$(REVB_DIR)/synth/stages,equal)

# DEFs of the placed stages, for the checks
.PHONY: revb-place-def revb-global-place-def
revb-place-def: $(REVB_PREREQS)
	$(call revb_stage,$(REVB_DIR)/place/place.def,$(REVB_DIR))

revb-global-place-def: $(REVB_PREREQS)
	$(call revb_stage,$(REVB_DIR)/global_place/global_place.def,$(REVB_DIR))

# Continuous integration
# Revision B through global placement and scan stitching: the flow's logs
# and the placement checks, the floorplan and scan checks against its own
# geometry with their bad copies, sign-off's early check of its constraints
# and taps, and the proof of the placed netlist
.PHONY: revb-ci-place revb-floorplan-check revb-early
revb-ci-place: $(REVB_PREREQS)
	$(call revb_stage,ci-place,$(REVB_DIR))

revb-floorplan-check: revb-place-def
	$(PYTHON) tests/test_floorplan_check.py --revision-b $(REVB_DIR)/place/place.def \
	  --spares $(REVB_DIR)/floorplan/spares.tsv --build-dir $(REVB_DIR)/floorplan_check

revb-early: revb-global-place-def
	signoff run signoff/$(DESIGN_NAME)_revb.toml --early $(REVB_DIR)/global_place/global_place.def

# Checks of the routed layout and of the second layout, each run even after
# a failure, with misses listed in signoff/pending under
# DESIGN_revb/checks/STEP
REVB_CHECKS := revb-overflow revb-timing revb-clocks revb-slew revb-slew-bad-input revb-spares \
               revb-spares-bad-inputs revb-barred revb-observe-check revb-equiv revb-equiv-bad revb-seed-overflow \
               revb-seed-timing revb-seed-clocks revb-seed-slew

# The slew check must fail with an aim below the layout's worst pin
.PHONY: revb-slew-bad-input revb-observe-check
revb-slew-bad-input: $(REVB_DIR)/final/timing.rpt
	@! $(PYTHON) scripts/check_clock_slew.py --db $(REVB_DIR)/final/final.odb --spef-dir $(REVB_DIR)/final \
	  --sram-lib $(VIEWS_DIR)/$(SRAM).lib --layout-shell $(OPENROAD_EXE) --threads 2 --aim-ps 50 \
	  --build-dir $(REVB_DIR)/final/slew_bad || { echo "revb: the slew check passed an aim of 50 ps"; exit 1; }
	@echo "revb: the slew check fails an aim of 50 ps, as it must"

# The observe registers' paths are off in mbist, since nothing but the
# chains reads them, as in the MBIST database
revb-observe-check: revb-final
	$(PYTHON) tests/test_check_observe_loads.py --netlist $(REVB_DIR)/final/final.v --lef $(VIEWS_DIR)/$(SRAM).lef \
	  --expect $(TP_OBSERVE_REGISTERS) --build-dir $(REVB_DIR)/observe_check

.PHONY: revb-checks
revb-checks:
	@$(PYTHON) scripts/run_steps.py --name revb --pending signoff/pending --prefix $(DESIGN_NAME)_revb/checks \
	  $(REVB_CHECKS)

# Sign-off of revision B: the layout and the second layout with their
# checks, the patterns and the MBIST program that the planted faults run,
# the sign-off command and the project's scripts, each run whatever the
# others give
REVB_SIGNOFF_CORES := 6

.PHONY: revb-signoff revb-signoff-scripts
revb-signoff:
	@status=0; \
	$(MAKE) --no-print-directory revb-final revb-seed-final || status=1; \
	$(MAKE) --no-print-directory revb-checks || status=1; \
	$(MAKE) --no-print-directory revb-atpg revb-program || status=1; \
	signoff run signoff/$(DESIGN_NAME)_revb.toml -j $(REVB_SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory revb-signoff-scripts || status=1; \
	exit $$status

# The project's scripts on revision B, with its sign-off's parasitics, its
# own synthesized netlist for the outline and its own global routing log
revb-signoff-scripts:
	@$(MAKE) --no-print-directory signoff-scripts SCRIPT_STEPS="$(ECO_SCRIPT_STEPS)" \
	  SCRIPTS_KEY=$(DESIGN_NAME)_revb/scripts SCRIPTS_LAYOUT=$(REVB_DIR)/final \
	  SCRIPTS_DIR=$(REVB_DIR)/signoff_scripts SCRIPTS_SIGNOFF=build/signoff/$(DESIGN_NAME)_revb \
	  RC_RULES_DIR=$(KIT_UPDATED_RULES) ROUTE_LOG=$(REVB_DIR)/orfs/logs/sky130hd/$(DESIGN_NAME)/base/5_1_grt.log \
	  OUTLINE_NETLIST=$(REVB_DIR)/synth/synth.v SCAN_SPARES='spare_*' SCRIPTS_DESIGN=$(MBIST_DESIGN)

# Pictures for the run record: the layout, drawn as make picture draws the
# frozen one, and the congestion of the first global routing pass
.PHONY: revb-pictures
revb-pictures: revb-final
	$(call layout_picture,$(REVB_DIR)/final,runs/layout_revb_1_6.png)
	$(PYTHON) scripts/congestion_map.py $(REVB_DIR)/orfs/reports/sky130hd/$(DESIGN_NAME)/base/congestion.rpt \
	  --def $(REVB_DIR)/final/final.def --macro-lef $(VIEWS_DIR)/$(SRAM).lef \
	  --title "Revision B, first global routing pass" --output runs/congestion_revb_1_6.png

# Checksums
# Revision B rebuilt from the committed files must equal release 1.6's
# layout, which revision B1 starts from and flow/revb.sha256 holds
REVB_SUMS_ARGS = --sums flow/revb.sha256 --dir $(REVB_DIR)/final --database "revision B layout" --target revb-frozen-check

.PHONY: revb-frozen-check revb-record
revb-frozen-check: revb-final
	$(PYTHON) scripts/check_frozen.py $(REVB_SUMS_ARGS)

revb-record: revb-final
	$(PYTHON) scripts/check_frozen.py $(REVB_SUMS_ARGS) --built-by "the revision B flow on the MBIST database's patched RTL" \
	  --record $(ECO_RECORD_COMMIT)
