# Memory self-test ECO layout
# The functional stage on the routed test-point database: the sequencers,
# collars, comparators and decoder logic of the memory self-test, then
# repair, routing and the checks. The patched RTL and the modules' gate
# netlists come from eco/mbist.mk.

MBL_TARGETS := eco-mbist-layout eco-mbist-start eco-mbist-insert eco-mbist-buffer eco-mbist-repair eco-mbist-route \
               eco-mbist-check eco-mbist-timing eco-mbist-clocks eco-mbist-slew eco-mbist-channel-usage
.PHONY: $(MBL_TARGETS)
$(MBL_TARGETS): THREADS := 8

MBL_DIR := $(CURDIR)/build/$(DESIGN_NAME)_eco_mbist
MBL_START_DIR := $(TP_DIR)/final
MBL_RESULTS := $(MBL_DIR)/orfs/results/sky130hd/$(DESIGN_NAME)/eco_mbist
MBL_LOGS := $(MBL_DIR)/orfs/logs/sky130hd/$(DESIGN_NAME)/eco_mbist
MBL_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) \
           WORK_HOME=$(MBL_DIR)/orfs BUILD_DIR=$(BUILD_DIR) FLOW_VARIANT=eco_mbist NUM_CORES=8

# The fourth mode times the block at speed with test_mode high
ECO_SDC_mbist := $(CURDIR)/flow/cell_scheduler_mbist.sdc
MBL_MODES := func scan_shift scan_capture mbist
MBL_SDC_FILES := $(foreach mode,$(MBL_MODES),$(ECO_SDC_$(mode)))

eco-mbist-layout: $(MBL_DIR)/final/final.gds

# Start
# The test-point database with its instances as the route stage compares
# them, and the base of the stage's own changed share
eco-mbist-start: $(MBL_DIR)/start/count.odb

$(MBL_DIR)/start/inputs.sha256: $(TP_DIR)/final/final.gds FORCE
	$(call digest,$(MBL_START_DIR)/final.odb $(MBL_START_DIR)/final.def $(KIT_BANNED_CELLS) flow/eco/count.tcl \
	  flow/eco/cells.tcl)

$(MBL_DIR)/start/count.odb: $(MBL_DIR)/start/inputs.sha256
	FROZEN_DB=$(MBL_START_DIR)/final.odb BANNED_CELLS=$(KIT_BANNED_CELLS) REPORT_FILE=$(@D)/count.rpt \
	BANNED_LIST=$(@D)/banned.txt CONNECTIONS_FILE=$(@D)/connections.txt SHARE_FILE=$(@D)/share.toml DB_FILE=$@ \
	  $(LAYOUT_SHELL) flow/eco/count.tcl > $(@D)/count.log 2>&1 || { tail -20 $(@D)/count.log; exit 1; }
	grep '^count:' $(@D)/count.log | tail -1

# Netlists to insert
# The modules synthesized alone, and the glue at the start's registers,
# each as the list of cells and ports that the insert step reads
MBL_CELLS_DIR := $(MBL_DIR)/cells
MBL_GLUE_DIR := $(MBL_DIR)/glue
MBL_MODULES := control=mbist_control sequencer=mbist_sequencer collar_state=sram_collar_state \
               collar_param=sram_collar_param comparator_state=sram_comparator_state \
               comparator_param=sram_comparator_param
MBL_GLUE := decoder select gate timer
MBL_UNITS := $(foreach entry,$(MBL_MODULES),$(firstword $(subst =, ,$(entry)))) $(MBL_GLUE)
MBL_UNIT_FILES := $(MBL_UNITS:%=$(MBL_DIR)/insert/%.txt)

$(MBL_GLUE_DIR)/inputs.sha256: FORCE
	$(call digest,scripts/mbist_glue.py)

$(MBL_GLUE_DIR)/mbist_decoder_glue.v: $(MBL_GLUE_DIR)/inputs.sha256
	$(PYTHON) scripts/mbist_glue.py --output-dir $(@D)

# The taps' gates come from the test-point stage's cell lists
$(MBL_DIR)/insert/connections.inputs.sha256: $(TP_DIR)/insert/state.txt $(TP_DIR)/insert/param.txt FORCE
	$(call digest,scripts/mbist_connections.py $(TP_DIR)/insert/state.txt $(TP_DIR)/insert/param.txt)

$(MBL_DIR)/insert/connections.txt: $(MBL_DIR)/insert/connections.inputs.sha256
	$(PYTHON) scripts/mbist_connections.py --state-taps $(TP_DIR)/insert/state.txt \
	  --param-taps $(TP_DIR)/insert/param.txt --output $@

# Lists: name, netlist
define mbist_unit_list
$(MBL_DIR)/insert/$(1).txt: $(2) scripts/eco_cells.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/eco_cells.py $(2) --output $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach entry,$(MBL_MODULES),$(eval $(call mbist_unit_list,$(firstword $(subst =, ,$(entry))),\
  $(MBL_CELLS_DIR)/$(lastword $(subst =, ,$(entry))).v)))
$(foreach unit,$(MBL_GLUE),$(eval $(call mbist_unit_list,$(unit),$(MBL_GLUE_DIR)/mbist_$(unit)_glue.v)))
$(patsubst %,$(MBL_GLUE_DIR)/mbist_%_glue.v,$(filter-out decoder,$(MBL_GLUE))): $(MBL_GLUE_DIR)/mbist_decoder_glue.v

# Insert
# At most two new flops a leaf, each by its leaf's driver. A new cell's place
# weighs the start's cells that it connects to four times its new neighbours,
# so that each collar multiplexer stands by the driver of the net that it
# takes over and each comparator by its read registers. Nets of more than
# 16 pins pull only towards a new driver.
MBL_LEAF_NEW_FLOPS := 2
MBL_ANCHOR_WEIGHT := 4
MBL_MACRO_WEIGHT := 4
MBL_WIDE_NET := 16

# The collars and comparators keep 60 um below the SRAMs' halo and all new
# cells are legalized with four sites of padding on each side, so that they
# spread. Placed by the drivers of the nets that they take over, the
# parameter collars stood at the mouths of the channels between the SRAMs and
# right below the SRAMs' bottom pins, where the first global routing ended
# 736 tracks over capacity; a band of 30 um left 405, with the padding 378,
# and a band of 60 um 259. Pulling the cells harder towards the drivers
# (735) or towards the macro pins (334), or weaker towards either (277, 388),
# was worse, and a band of 80 um or eight sites of padding leave no room in
# the strips. Every later legalization of the stage pads the cells that it
# moves by a site, so that none abuts a tie.
MBL_PIN_BAND := 60
MBL_INSERT_PADDING := 4

eco-mbist-insert: $(MBL_DIR)/insert/insert.odb

$(MBL_DIR)/insert/inputs.sha256: $(MBL_DIR)/start/count.odb $(MBL_UNIT_FILES) $(MBL_DIR)/insert/connections.txt FORCE
	$(call digest,$< $(MBL_UNIT_FILES) $(MBL_DIR)/insert/connections.txt flow/floorplan.tcl $(KIT_BANNED_CELLS) \
	  flow/eco_mbist/insert.tcl flow/eco/chains.tcl flow/eco/cells.tcl flow/tie_padding.tcl,\
	  $(MBL_LEAF_NEW_FLOPS) $(MBL_ANCHOR_WEIGHT) $(MBL_MACRO_WEIGHT) $(MBL_WIDE_NET) $(MBL_PIN_BAND) $(MBL_INSERT_PADDING))

$(MBL_DIR)/insert/insert.odb: $(MBL_DIR)/insert/inputs.sha256
	NETLISTS="$(foreach unit,$(MBL_UNITS),$(unit) $(MBL_DIR)/insert/$(unit).txt)" \
	CONNECTIONS_SPEC=$(MBL_DIR)/insert/connections.txt DB_FILE=$(MBL_DIR)/start/count.odb \
	FLOORPLAN_TCL=$(CURDIR)/flow/floorplan.tcl BANNED_CELLS=$(KIT_BANNED_CELLS) LEAF_NEW_FLOPS=$(MBL_LEAF_NEW_FLOPS) \
	ANCHOR_WEIGHT=$(MBL_ANCHOR_WEIGHT) MACRO_WEIGHT=$(MBL_MACRO_WEIGHT) WIDE_NET=$(MBL_WIDE_NET) PIN_BAND=$(MBL_PIN_BAND) PAD_CHANGED=$(MBL_INSERT_PADDING) \
	CHANGES_FILE=$(@D)/changes.txt \
	OUT_DB=$@ $(LAYOUT_SHELL) flow/eco_mbist/insert.tcl > $(@D)/insert.log 2>&1 || { tail -20 $(@D)/insert.log; exit 1; }
	grep -E '^insert: .*(cells in|removed|connected|chain lengths|added)' $(@D)/insert.log

# Buffer
# The new nets' slew, load and setup on estimates from the placement, with
# every other net and cell held, in mbist, which times the new paths at
# speed. The sequencers' paths cross a lane, and the repair after this one
# sees the start's parasitics alone, so setup is repaired here with a margin.
MBL_NEW_SETUP_MARGIN := 1.0

eco-mbist-buffer: $(MBL_DIR)/buffer/buffer.odb

# The repairs hold the start's cells, which they buffer around but neither
# size nor move: sized up, five of them had been moved by the legalizer.
# They fix setup in mbist too, which times the sequencers' paths at
# speed. On the routed layout slew and load get a wider margin: the second
# routing lengthened a collar's wire over the SRAM to the pins on its top
# edge.
MBL_REPAIR_ENV = $(ECO_REPAIR_ENV) SPEF_DIR=$(MBL_START_DIR) CHANGES_FILE=$(MBL_DIR)/repair/changes.txt \
                 SETUP_MODES="func mbist" SETUP_MARGIN=$(MBL_SETUP_MARGIN) PAD_CHANGED=1 \
                 HOLD_START=$(MBL_DIR)/start/connections.txt
# The final routing takes up to 0.16 ns off the paths that the repair on the
# routed layout mended, so the repairs aim at 0.6 ns. The start's own paths
# hold 1.2 ns or more in every mode once the observe registers are off in
# mbist, so the aim reaches the new logic alone.
MBL_SETUP_MARGIN := 0.6
MBL_FIX_SLEW_MARGIN := 15
MBL_FIX_CAP_MARGIN := 15

$(MBL_DIR)/buffer/inputs.sha256: $(MBL_DIR)/insert/insert.odb FORCE
	$(call digest,$< $(MBL_DIR)/insert/changes.txt $(ECO_KIT) $(ECO_SDC_mbist) $(VIEWS) flow/eco_tp/buffer.tcl \
	  flow/eco/cells.tcl flow/tie_padding.tcl,$(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN) $(MBL_NEW_SETUP_MARGIN) pad)

$(MBL_DIR)/buffer/buffer.odb: $(MBL_DIR)/buffer/inputs.sha256
	cp $(MBL_DIR)/insert/changes.txt $(@D)/changes.txt
	$(MBL_REPAIR_ENV) CHANGES_FILE=$(@D)/changes.txt DB_FILE=$(MBL_DIR)/insert/insert.odb SDC_FILE=$(ECO_SDC_mbist) \
	NEW_SETUP_MARGIN=$(MBL_NEW_SETUP_MARGIN) \
	OUT_DB=$@ $(LAYOUT_SHELL) flow/eco_tp/buffer.tcl > $(@D)/buffer.log 2>&1 || { tail -20 $(@D)/buffer.log; exit 1; }
	grep '^buffer:' $(@D)/buffer.log

# Repair
# The kit-update ECO's repair on the start's parasitics under the updated
# rules, which the test-point database's timing check extracts, with
# estimates on the new nets: slew, load and setup in func and in mbist, then
# hold in every mode. Each mode reads its constraints as sign-off
# does. In func the flow's free test_mode would time the functional paths
# through the collars into the test points' trees at speed, which only
# scan_capture times; the shift paths get their hold repair in scan_shift.

eco-mbist-repair: $(MBL_DIR)/repair/repair.odb

$(MBL_DIR)/repair/inputs.sha256: $(MBL_DIR)/buffer/buffer.odb $(TP_DIR)/final/timing.rpt FORCE
	$(call digest,$< $(ECO_CORNERS:%=$(MBL_START_DIR)/%.spef) $(ECO_KIT) $(MBL_SDC_FILES) $(VIEWS) \
	  flow/eco/repair.tcl flow/eco/cells.tcl flow/tie_padding.tcl,\
	  $(MBL_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN) func mbist pad held)

$(MBL_DIR)/repair/repair.odb: $(MBL_DIR)/repair/inputs.sha256
	rm -f $(@D)/changes.txt
	$(call mode_repair,$(MBL_DIR)/buffer/buffer.odb,$(@D),$(MBL_START_DIR),$(MBL_REPAIR_ENV) SIGNOFF_MODE=$$mode,\
	  $(MBL_MODES),eco_mbist)

# Route
MBL_ROUTE_INPUTS = $(MBL_DIR)/start/connections.txt $(CONFIG) $(VIEWS) flow/eco/route.tcl flow/eco/cells.tcl \
                   flow/grt_pre.tcl flow/tie_padding.tcl flow/eco_tp/hold_cells.tcl

eco-mbist-route: $(MBL_DIR)/route/route.odb

$(MBL_DIR)/route/inputs.sha256: $(MBL_DIR)/repair/repair.odb FORCE
	$(call digest,$< $(MBL_ROUTE_INPUTS),$(TP_ROUTE_SETTINGS))

$(MBL_DIR)/route/route.odb: $(MBL_DIR)/route/inputs.sha256
	$(call route_stage,$(MBL_DIR)/repair/repair.odb,$(@D),route,$(MBL_DIR)/start/connections.txt)

# Mend on the routed layout
# The routed layout extracted with the updated rules, repaired once more on
# those parasitics, and routed again
$(MBL_DIR)/fix/inputs.sha256: $(MBL_DIR)/route/route.odb FORCE
	$(call digest,$< $(MBL_DIR)/route/route.def $(ECO_KIT) $(MBL_SDC_FILES) $(VIEWS) flow/eco/repair.tcl \
	  flow/eco_tp/unfill.tcl flow/eco/cells.tcl flow/tie_padding.tcl scripts/extract_parasitics.tcl,\
	  $(MBL_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(MBL_FIX_SLEW_MARGIN) $(MBL_FIX_CAP_MARGIN) func mbist pad held)

$(MBL_DIR)/fix/repair.odb: $(MBL_DIR)/fix/inputs.sha256
	rm -f $(@D)/changes.txt
	$(call eco_extract,$(@D),$(MBL_DIR)/route/route.def)
	DB_FILE=$(MBL_DIR)/route/route.odb OUT_DB=$(@D)/unfilled.odb $(LAYOUT_SHELL) flow/eco_tp/unfill.tcl \
	  > $(@D)/unfill.log 2>&1 || { tail -20 $(@D)/unfill.log; exit 1; }
	$(call mode_repair,$(@D)/unfilled.odb,$(@D),$(@D),$(MBL_REPAIR_ENV) SLEW_MARGIN=$(MBL_FIX_SLEW_MARGIN) \
	  CAP_MARGIN=$(MBL_FIX_CAP_MARGIN) SIGNOFF_MODE=$$mode,$(MBL_MODES),eco_mbist)

# Final database, with the GDS merged as the flow's final stage merges it
$(MBL_DIR)/final/inputs.sha256: $(MBL_DIR)/fix/repair.odb FORCE
	$(call digest,$< $(MBL_ROUTE_INPUTS),$(TP_ROUTE_SETTINGS))

$(MBL_DIR)/final/final.gds: $(MBL_DIR)/final/inputs.sha256
	@mkdir -p $(MBL_RESULTS) $(MBL_LOGS)
	$(call route_stage,$(MBL_DIR)/fix/repair.odb,$(@D),final,$(MBL_DIR)/start/connections.txt)
	cp $(MBL_DIR)/final/final.def $(MBL_RESULTS)/6_final.def
	$(MBL_FLOW) do-gds
	cp $(MBL_RESULTS)/6_final.gds $@

# Checks
# The stage's share against the frozen layout with the project's rules and
# against its start, both recorded: the 6% of the requirements binds the
# kit-update ECO database. Macros and pins are held to the start's.
eco-mbist-check: $(MBL_DIR)/final/final.gds
	@status=0; \
	$(PYTHON) scripts/check_eco.py --frozen-def $(FROZEN_DEF) --eco-def $(MBL_DIR)/final/final.def \
	  --banned $(KIT_BANNED_CELLS) --no-limit --report $(MBL_DIR)/final/check.rpt || status=1; \
	$(PYTHON) scripts/check_eco.py --frozen-def $(MBL_START_DIR)/final.def --eco-def $(MBL_DIR)/final/final.def \
	  --banned $(KIT_BANNED_CELLS) --no-limit --config signoff/$(DESIGN_NAME)_eco_mbist.toml \
	  --report $(MBL_DIR)/final/check_start.rpt || status=1; \
	exit $$status

# Timing under the updated rules in all four modes, with at least 0.4 ns of
# setup at ss
MBL_SETUP_AIM := 0.4

eco-mbist-timing: $(MBL_DIR)/final/timing.rpt

$(MBL_DIR)/final/timing.inputs.sha256: $(MBL_DIR)/final/final.gds FORCE
	$(call digest,$(MBL_DIR)/final/final.def $(ECO_KIT) $(MBL_SDC_FILES) flow/eco/timing.tcl \
	  scripts/extract_parasitics.tcl,$(MBL_SETUP_AIM))

$(MBL_DIR)/final/timing.rpt: private ECO_SETUP_AIM := $(MBL_SETUP_AIM)
$(MBL_DIR)/final/timing.rpt: private ECO_MODES := $(MBL_MODES)
$(MBL_DIR)/final/timing.rpt: $(MBL_DIR)/final/timing.inputs.sha256
	$(call eco_timing,$(@D),$(MBL_DIR)/final/final.odb,$(MBL_DIR)/final/final.def,1)

# Insertion, skew and slew of every tree
eco-mbist-clocks: $(MBL_DIR)/final/timing.rpt
	@$(PYTHON) scripts/check_clock_trees.py --def $(MBL_DIR)/final/final.def --spef-dir $(MBL_DIR)/final \
	  --build-dir $(MBL_DIR)/final/clocks > $(MBL_DIR)/final/clocks.rpt 2>&1; status=$$?; \
	cat $(MBL_DIR)/final/clocks.rpt; test $$status -eq 0
	@! grep 'margin to 3.3 ns -' $(MBL_DIR)/final/clocks.rpt || { echo "eco_mbist: a tree is over 3.3 ns"; exit 1; }

# Clock-pin slews of the start and of the stage, pin by pin, at tt
eco-mbist-slew: $(MBL_DIR)/final/timing.rpt $(TP_DIR)/final/timing.rpt
	$(PYTHON) scripts/clock_slew_compare.py --before-db $(MBL_START_DIR)/final.odb --before-def $(MBL_START_DIR)/final.def \
	  --before-spef $(MBL_START_DIR)/$(ECO_SLEW_CORNER).spef --after-db $(MBL_DIR)/final/final.odb \
	  --after-def $(MBL_DIR)/final/final.def --after-spef $(MBL_DIR)/final/$(ECO_SLEW_CORNER).spef \
	  --liberty $(KIT_DIR)/lib/sky130_fd_sc_hd__$(ECO_SLEW_CORNER).lib --liberty $(VIEWS_DIR)/$(SRAM).lib \
	  --sdc $(ECO_SDC_func) --layout-shell $(OPENROAD_EXE) --threads $(THREADS) --build-dir $(MBL_DIR)/slew

eco-mbist-channel-usage:
	@$(MAKE) --no-print-directory channel-usage CHANNEL_DB=$(MBL_DIR)/route/route.odb CHANNEL_DIR=$(MBL_DIR)/channel_usage

# Observe registers
# Their paths are off in mbist, since nothing but the chains reads them. The
# check holds the routed netlist to that and fails on a copy in which one
# drives an AND gate.
.PHONY: eco-mbist-observe-check
eco-mbist-observe-check: $(MBL_DIR)/final/final.gds
	$(PYTHON) tests/test_check_observe_loads.py --netlist $(MBL_DIR)/final/final.v --lef $(VIEWS_DIR)/$(SRAM).lef \
	  --expect $(TP_OBSERVE_REGISTERS) --build-dir $(MBL_DIR)/observe_check

# Equivalence of the final netlist with the patched RTL with test_mode high
# and with the test-point database's netlist with test_mode low, then the
# high proof's bad inputs made from the final netlist, each of which must
# differ
.PHONY: eco-mbist-equiv eco-mbist-checks eco-mbist-signoff-scripts
eco-mbist-equiv: $(MBL_DIR)/final/final.gds
	@status=0; \
	$(MAKE) --no-print-directory eco-mbist-equiv-high NETLIST=$(MBL_DIR)/final/final.v || status=1; \
	$(MAKE) --no-print-directory eco-mbist-equiv-low NETLIST=$(MBL_DIR)/final/final.v || status=1; \
	$(MAKE) --no-print-directory eco-mbist-equiv-bad NETLIST=$(MBL_DIR)/final/final.v || status=1; \
	exit $$status

# Every check of the MBIST layout, each run even after a failure, with
# misses listed in signoff/pending under DESIGN_eco_mbist/checks/STEP
MBL_CHECKS := eco-mbist-check eco-mbist-timing eco-mbist-clocks eco-mbist-observe-check eco-mbist-equiv

eco-mbist-checks:
	@$(PYTHON) scripts/run_steps.py --name eco_mbist --pending signoff/pending \
	  --prefix $(DESIGN_NAME)_eco_mbist/checks $(MBL_CHECKS)

# The project's scripts on the MBIST database, as on the test-point
# database's
eco-mbist-signoff-scripts: kit-update
	@$(MAKE) --no-print-directory signoff-scripts SCRIPT_STEPS="$(ECO_SCRIPT_STEPS)" \
	  SCRIPTS_KEY=$(DESIGN_NAME)_eco_mbist/scripts SCRIPTS_LAYOUT=$(MBL_DIR)/final \
	  SCRIPTS_DIR=$(MBL_DIR)/signoff_scripts SCRIPTS_SIGNOFF=build/signoff/$(DESIGN_NAME)_eco_mbist \
	  RC_RULES_DIR=$(KIT_UPDATED_RULES) ROUTE_LOG=$(MBL_DIR)/final/route.log SCRIPTS_DESIGN=$(MBIST_DESIGN)

# Pictures for the run record: the layout, drawn as make picture draws the
# frozen one, and the congestion of the stage's first global routing
.PHONY: eco-mbist-pictures
eco-mbist-pictures: $(MBL_DIR)/final/final.gds
	$(call layout_picture,$(MBL_DIR)/final,runs/layout_eco_mbist_1_5.png)
	$(PYTHON) scripts/congestion_map.py $(MBL_DIR)/route/congestion.rpt --def $(MBL_DIR)/route/route.def \
	  --macro-lef $(VIEWS_DIR)/$(SRAM).lef --title "MBIST stage, first global routing" \
	  --output runs/congestion_eco_mbist_1_5.png

# Released MBIST database
# The MBIST stage rebuilt from the test-point database must equal the MBIST
# database of release 1.5, whose checksums flow/eco_mbist.sha256 holds.
MBL_SUMS_ARGS = --sums flow/eco_mbist.sha256 --dir $(MBL_DIR)/final --database "MBIST database" \
                --target eco-mbist-frozen-check

.PHONY: eco-mbist-frozen-check eco-mbist-record
eco-mbist-frozen-check: $(MBL_DIR)/final/final.gds
	$(PYTHON) scripts/check_frozen.py $(MBL_SUMS_ARGS)

eco-mbist-record: $(MBL_DIR)/final/final.gds
	$(PYTHON) scripts/check_frozen.py $(MBL_SUMS_ARGS) --built-by "the MBIST stage on the test-point database" \
	  --record $(ECO_RECORD_COMMIT)
