# Test-point ECO layout
# The functional stage on the routed kit-update ECO database: test points
# around the eight SRAMs and the split clock leaves, then repair, routing and
# the checks. The patched RTL and the test points' gate netlists come from
# eco/test_points.mk.

TP_LAYOUT_TARGETS := eco-tp-layout eco-tp-start eco-tp-insert eco-tp-buffer eco-tp-repair eco-tp-route eco-tp-check \
                     eco-tp-timing eco-tp-clocks eco-tp-slew eco-tp-channel-usage eco-tp-checks
.PHONY: $(TP_LAYOUT_TARGETS)
$(TP_LAYOUT_TARGETS): THREADS := 8

TP_START_DIR := $(ECO_DIR)/final
TP_RESULTS := $(TP_DIR)/orfs/results/sky130hd/$(DESIGN_NAME)/eco_tp
TP_LOGS := $(TP_DIR)/orfs/logs/sky130hd/$(DESIGN_NAME)/eco_tp
TP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) \
          WORK_HOME=$(TP_DIR)/orfs BUILD_DIR=$(BUILD_DIR) FLOW_VARIANT=eco_tp NUM_CORES=8

eco-tp-layout: $(TP_DIR)/final/final.gds

# Start
# The kit-update ECO database with its instances as the route stage compares
# them, and the base of the stage's own changed share
eco-tp-start: $(TP_DIR)/start/count.odb

$(TP_DIR)/start/inputs.sha256: $(ECO_DIR)/final/final.gds FORCE
	$(call digest,$(TP_START_DIR)/final.odb $(TP_START_DIR)/final.def $(KIT_BANNED_CELLS) flow/eco/count.tcl \
	  flow/eco/cells.tcl)

$(TP_DIR)/start/count.odb: $(TP_DIR)/start/inputs.sha256
	FROZEN_DB=$(TP_START_DIR)/final.odb BANNED_CELLS=$(KIT_BANNED_CELLS) REPORT_FILE=$(@D)/count.rpt \
	BANNED_LIST=$(@D)/banned.txt CONNECTIONS_FILE=$(@D)/connections.txt SHARE_FILE=$(@D)/share.toml DB_FILE=$@ \
	  $(LAYOUT_SHELL) flow/eco/count.tcl > $(@D)/count.log 2>&1 || { tail -20 $(@D)/count.log; exit 1; }
	grep '^count:' $(@D)/count.log | tail -1

# Insert
# Each SRAM's taps in the order of the patched wrapper's taps vector, from
# bit 0 up
TP_PORT0 := csb0 web0 $(foreach bit,0 1 2 3 4 5 6 7,addr0[$(bit)]) \
            $(foreach bit,$(shell seq 0 31),din0[$(bit)])
TP_PORT1 := csb1 $(foreach bit,0 1 2 3 4 5 6 7,addr1[$(bit)])
TP_TAPS_state := $(TP_PORT0) $(TP_PORT1)
TP_TAPS_param := $(filter-out web0,$(TP_PORT0)) $(TP_PORT1)
TP_CELLS_state := $(TP_DIR)/test_points/test_points_51.v
TP_CELLS_param := $(TP_DIR)/test_points/test_points_50.v
TP_TEST_MODE_BUFFER := sky130_fd_sc_hd__buf_4
TP_LEAF_NEW_FLOPS := 2
TP_TAP_WEIGHT := 2

# The seven leaves below clknet_2_2__f_clk_spine_core_2_net, in the
# decoder's region, set the worst clock-pin slews of the kit-update ECO
# database (135 to 147.5 ps at tt, against 125 ps or less on every other
# leaf), because their sinks spread over the sparse region. With those split,
# lane 0's two heaviest leaves, 40 and 39 sinks on one clkinv_16 each, came
# next at 135.7 ps in sign-off (129.4 and 122.8 ps in eco-tp-slew).
TP_SPLIT_LEAVES := $(foreach leaf,13 14 15 16 17 18 19,clknet_leaf_$(leaf)_clk_spine_core_2_net) \
                   $(foreach leaf,21 22,clknet_leaf_$(leaf)_clk_spine_lane0_2_net)

eco-tp-insert: $(TP_DIR)/insert/insert.odb

$(TP_DIR)/insert/state.txt $(TP_DIR)/insert/param.txt: $(TP_DIR)/insert/%.txt: scripts/test_point_cells.py \
  scripts/eco_cells.py eco-tp-cells
	@mkdir -p $(@D)
	$(PYTHON) scripts/test_point_cells.py $(TP_CELLS_$*) --output $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TP_DIR)/insert/inputs.sha256: $(TP_DIR)/start/count.odb $(TP_DIR)/insert/state.txt $(TP_DIR)/insert/param.txt FORCE
	$(call digest,$< $(TP_DIR)/insert/state.txt $(TP_DIR)/insert/param.txt flow/floorplan.tcl $(KIT_BANNED_CELLS) \
	  flow/eco_tp/insert.tcl flow/eco/chains.tcl flow/eco/cells.tcl flow/tie_padding.tcl,\
	  $(TP_TAPS_state) / $(TP_TAPS_param) / $(TP_TEST_MODE_BUFFER) / $(TP_SPLIT_LEAVES) / $(TP_LEAF_NEW_FLOPS) / $(TP_TAP_WEIGHT))

$(TP_DIR)/insert/insert.odb: $(TP_DIR)/insert/inputs.sha256
	TEST_POINTS="state $(TP_DIR)/insert/state.txt {$(TP_TAPS_state)} param $(TP_DIR)/insert/param.txt {$(TP_TAPS_param)}" \
	DB_FILE=$(TP_DIR)/start/count.odb FLOORPLAN_TCL=$(CURDIR)/flow/floorplan.tcl BANNED_CELLS=$(KIT_BANNED_CELLS) \
	TEST_MODE_BUFFER=$(TP_TEST_MODE_BUFFER) LEAF_NEW_FLOPS=$(TP_LEAF_NEW_FLOPS) TAP_WEIGHT=$(TP_TAP_WEIGHT) SPLIT_LEAVES="$(TP_SPLIT_LEAVES)" CHANGES_FILE=$(@D)/changes.txt \
	OUT_DB=$@ $(LAYOUT_SHELL) flow/eco_tp/insert.tcl > $(@D)/insert.log 2>&1 || { tail -20 $(@D)/insert.log; exit 1; }
	grep -E '^insert: .*(added|split|chain lengths)' $(@D)/insert.log

# Buffer
# The new nets have no parasitics yet: their slew and load are repaired on
# estimates from the placement, with every other net and cell held.
eco-tp-buffer: $(TP_DIR)/buffer/buffer.odb

$(TP_DIR)/buffer/inputs.sha256: $(TP_DIR)/insert/insert.odb FORCE
	$(call digest,$< $(TP_DIR)/insert/changes.txt $(ECO_KIT) $(ECO_SDC_func) $(VIEWS) flow/eco_tp/buffer.tcl \
	  flow/eco/cells.tcl flow/tie_padding.tcl,$(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN))

$(TP_DIR)/buffer/buffer.odb: $(TP_DIR)/buffer/inputs.sha256
	cp $(TP_DIR)/insert/changes.txt $(@D)/changes.txt
	$(TP_REPAIR_ENV) CHANGES_FILE=$(@D)/changes.txt DB_FILE=$(TP_DIR)/insert/insert.odb SDC_FILE=$(ECO_SDC_func) \
	OUT_DB=$@ $(LAYOUT_SHELL) flow/eco_tp/buffer.tcl > $(@D)/buffer.log 2>&1 || { tail -20 $(@D)/buffer.log; exit 1; }
	grep '^buffer:' $(@D)/buffer.log

# Repair
# The kit-update ECO's repair, unchanged, on the start's parasitics under the
# updated rules, with estimates on the new nets: slew, load and setup in func,
# then hold in every mode. It buffers the new chain links and the test_mode
# nets and takes the extra load on the tapped nets.
eco-tp-repair: $(TP_DIR)/repair/repair.odb

TP_REPAIR_ENV = $(ECO_REPAIR_ENV) SPEF_DIR=$(TP_START_DIR) CHANGES_FILE=$(TP_DIR)/repair/changes.txt

$(TP_DIR)/repair/inputs.sha256: $(TP_DIR)/buffer/buffer.odb $(ECO_DIR)/final/timing.rpt FORCE
	$(call digest,$< $(ECO_CORNERS:%=$(TP_START_DIR)/%.spef) $(ECO_KIT) $(ECO_SDC_FILES) $(VIEWS) \
	  flow/eco/repair.tcl flow/eco/cells.tcl flow/tie_padding.tcl,\
	  $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN))

# Repair in each mode in turn, each on the database of the mode before, and
# keep the last as repair.odb: database, folder, parasitics folder,
# environment, modes, stage name and the words that end its progress lines
define mode_repair
	@input=$(1); \
	for entry in $(foreach mode,$(5),$(mode)=$(ECO_SDC_$(mode))); do \
	  mode=$${entry%%=*}; sdc=$${entry#*=}; \
	  echo "$(6): repair in $$mode$(if $(7), $(7))"; \
	  $(4) SPEF_DIR=$(3) CHANGES_FILE=$(2)/changes.txt DB_FILE=$$input ECO_MODE=$$mode SDC_FILE=$$sdc \
	  OUT_DB=$(2)/repair_$$mode.odb $(LAYOUT_SHELL) flow/eco/repair.tcl > $(2)/repair_$$mode.log 2>&1 \
	    || { tail -20 $(2)/repair_$$mode.log; exit 1; }; \
	  input=$(2)/repair_$$mode.odb; \
	  grep '^repair:' $(2)/repair_$$mode.log; \
	done
	cp $(2)/repair_$(lastword $(5)).odb $(2)/repair.odb
endef

$(TP_DIR)/repair/repair.odb: $(TP_DIR)/repair/inputs.sha256
	rm -f $(@D)/changes.txt
	$(call mode_repair,$(TP_DIR)/buffer/buffer.odb,$(@D),$(TP_START_DIR),$(TP_REPAIR_ENV),$(ECO_MODES),eco_tp)

# Route
# The touched nets again, fill and supplies. route_stage takes the database,
# the folder, the name of its outputs and, for a stage on another start, that
# start's connections.
define route_stage
	@mkdir -p $(2)
	HOLD=lock DB_FILE=$(1) CONNECTIONS_FILE=$(if $(4),$(4),$(TP_DIR)/start/connections.txt) LOCKED_FILE=$(2)/locked.txt \
	OUT_DB=$(2)/locked.odb $(LAYOUT_SHELL) flow/eco_tp/hold_cells.tcl > $(2)/lock.log 2>&1 \
	  || { tail -20 $(2)/lock.log; exit 1; }
	DB_FILE=$(2)/locked.odb CONNECTIONS_FILE=$(if $(4),$(4),$(TP_DIR)/start/connections.txt) FLOW_DIR=$(CURDIR)/flow \
	SIGNAL_LAYERS=$(ECO_SIGNAL_LAYERS) CLOCK_LAYERS=$(ECO_CLOCK_LAYERS) DIODE_CELL=$(ECO_DIODE) \
	FILL_CELLS="$(ECO_FILL)" DRC_REPORT=$(2)/route_drc.rpt ANTENNA_REPORT=$(2)/antenna.rpt \
	OUT_DB=$(2)/routed.odb DEF_FILE=$(2)/routed.def NETLIST_FILE=$(2)/routed.v CONGESTION_REPORT=$(2)/congestion.rpt \
	  $(LAYOUT_SHELL) flow/eco/route.tcl > $(2)/route.log 2>&1 || { tail -20 $(2)/route.log; exit 1; }
	grep '^route:' $(2)/route.log | grep -v 'rerouted$$$$'
	grep 'Number of violations' $(2)/route.log | tail -1
	HOLD=release DB_FILE=$(2)/routed.odb LOCKED_FILE=$(2)/locked.txt OUT_DB=$(2)/$(3).odb DEF_FILE=$(2)/$(3).def \
	NETLIST_FILE=$(2)/$(3).v $(LAYOUT_SHELL) flow/eco_tp/hold_cells.tcl > $(2)/release.log 2>&1 \
	  || { tail -20 $(2)/release.log; exit 1; }
	rm -f $(2)/locked.odb $(2)/routed.odb $(2)/routed.def $(2)/routed.v
endef

TP_ROUTE_INPUTS = $(TP_DIR)/start/connections.txt $(CONFIG) $(VIEWS) flow/eco/route.tcl flow/eco/cells.tcl \
                  flow/grt_pre.tcl flow/tie_padding.tcl flow/eco_tp/hold_cells.tcl
TP_ROUTE_SETTINGS = $(ECO_SIGNAL_LAYERS) $(ECO_CLOCK_LAYERS) $(ECO_DIODE) $(ECO_FILL)

eco-tp-route: $(TP_DIR)/final/final.gds

$(TP_DIR)/route/inputs.sha256: $(TP_DIR)/repair/repair.odb FORCE
	$(call digest,$< $(TP_ROUTE_INPUTS),$(TP_ROUTE_SETTINGS))

$(TP_DIR)/route/route.odb: $(TP_DIR)/route/inputs.sha256
	$(call route_stage,$(TP_DIR)/repair/repair.odb,$(@D),route)

# Mend on the routed layout
# The routed layout extracted with the updated rules and repaired once more
# on those parasitics, since the repair before routing saw the tapped nets
# with the start's wiring, then routed again: this is what mends a tapped
# net whose new branch leaves its SRAM pin's slew over the limit.
$(TP_DIR)/fix/inputs.sha256: $(TP_DIR)/route/route.odb FORCE
	$(call digest,$< $(TP_DIR)/route/route.def $(ECO_KIT) $(ECO_SDC_FILES) $(VIEWS) flow/eco/repair.tcl flow/eco_tp/unfill.tcl \
	  flow/eco/cells.tcl flow/tie_padding.tcl scripts/extract_parasitics.tcl,\
	  $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN))

$(TP_DIR)/fix/repair.odb: $(TP_DIR)/fix/inputs.sha256
	rm -f $(@D)/changes.txt
	$(call eco_extract,$(@D),$(TP_DIR)/route/route.def)
	DB_FILE=$(TP_DIR)/route/route.odb OUT_DB=$(@D)/unfilled.odb $(LAYOUT_SHELL) flow/eco_tp/unfill.tcl \
	  > $(@D)/unfill.log 2>&1 || { tail -20 $(@D)/unfill.log; exit 1; }
	$(call mode_repair,$(@D)/unfilled.odb,$(@D),$(@D),$(TP_REPAIR_ENV),$(ECO_MODES),eco_tp,on the routed layout)

# Final database, with the GDS merged as the flow's final stage merges it
$(TP_DIR)/final/inputs.sha256: $(TP_DIR)/fix/repair.odb FORCE
	$(call digest,$< $(TP_ROUTE_INPUTS),$(TP_ROUTE_SETTINGS))

$(TP_DIR)/final/final.gds: $(TP_DIR)/final/inputs.sha256
	@mkdir -p $(TP_RESULTS) $(TP_LOGS)
	$(call route_stage,$(TP_DIR)/fix/repair.odb,$(@D),final)
	cp $(TP_DIR)/final/final.def $(TP_RESULTS)/6_final.def
	$(TP_FLOW) do-gds
	cp $(TP_RESULTS)/6_final.gds $@

# Checks
# The stage's share against the frozen layout with the project's rules, the
# banned replacements left out, bounded at 6%, and against its start, where
# nothing is banned, beside it
eco-tp-check: $(TP_DIR)/final/final.gds
	@status=0; \
	$(PYTHON) scripts/check_eco.py --frozen-def $(FROZEN_DEF) --eco-def $(TP_DIR)/final/final.def \
	  --banned $(KIT_BANNED_CELLS) --report $(TP_DIR)/final/check.rpt || status=1; \
	$(PYTHON) scripts/check_eco.py --frozen-def $(TP_START_DIR)/final.def --eco-def $(TP_DIR)/final/final.def \
	  --banned $(KIT_BANNED_CELLS) --config signoff/$(DESIGN_NAME)_eco_tp.toml \
	  --report $(TP_DIR)/final/check_start.rpt || status=1; \
	exit $$status

# Timing under the updated rules, with at least 0.4 ns of setup at ss
TP_SETUP_AIM := 0.4

eco-tp-timing: $(TP_DIR)/final/timing.rpt

$(TP_DIR)/final/timing.inputs.sha256: $(TP_DIR)/final/final.gds FORCE
	$(call digest,$(TP_DIR)/final/final.def $(ECO_KIT) $(ECO_SDC_FILES) flow/eco/timing.tcl \
	  scripts/extract_parasitics.tcl,$(TP_SETUP_AIM))

$(TP_DIR)/final/timing.rpt: private ECO_SETUP_AIM := $(TP_SETUP_AIM)
$(TP_DIR)/final/timing.rpt: $(TP_DIR)/final/timing.inputs.sha256
	$(call eco_timing,$(@D),$(TP_DIR)/final/final.odb,$(TP_DIR)/final/final.def,1)

# Insertion, skew and slew of every tree
eco-tp-clocks: $(TP_DIR)/final/timing.rpt
	@$(PYTHON) scripts/check_clock_trees.py --def $(TP_DIR)/final/final.def --spef-dir $(TP_DIR)/final \
	  --build-dir $(TP_DIR)/final/clocks > $(TP_DIR)/final/clocks.rpt 2>&1; status=$$?; \
	cat $(TP_DIR)/final/clocks.rpt; test $$status -eq 0
	@! grep 'margin to 3.3 ns -' $(TP_DIR)/final/clocks.rpt || { echo "eco_tp: a tree is over 3.3 ns"; exit 1; }

# Clock-pin slews of the start and of the stage, pin by pin, at tt
eco-tp-slew: $(TP_DIR)/final/timing.rpt $(ECO_DIR)/final/timing.rpt
	$(PYTHON) scripts/clock_slew_compare.py --before-db $(TP_START_DIR)/final.odb --before-def $(TP_START_DIR)/final.def \
	  --before-spef $(TP_START_DIR)/$(ECO_SLEW_CORNER).spef --after-db $(TP_DIR)/final/final.odb \
	  --after-def $(TP_DIR)/final/final.def --after-spef $(TP_DIR)/final/$(ECO_SLEW_CORNER).spef \
	  --liberty $(KIT_DIR)/lib/sky130_fd_sc_hd__$(ECO_SLEW_CORNER).lib --liberty $(VIEWS_DIR)/$(SRAM).lib \
	  --sdc $(ECO_SDC_func) --layout-shell $(OPENROAD_EXE) --threads $(THREADS) --build-dir $(TP_DIR)/slew

eco-tp-channel-usage:
	@$(MAKE) --no-print-directory channel-usage CHANNEL_DB=$(TP_DIR)/route/route.odb CHANNEL_DIR=$(TP_DIR)/channel_usage

# Equivalence of the final netlist with the patched RTL, with test_mode low
# and with test_mode high and scan_en low, then the second proof's bad
# inputs made from the final netlist, a tap moved to another lane's net and a
# gate on scan_en, each of which must differ
eco-tp-equiv: $(TP_DIR)/final/final.gds
	@status=0; \
	$(MAKE) --no-print-directory eco-tp-equiv-low NETLIST=$(TP_DIR)/final/final.v || status=1; \
	$(MAKE) --no-print-directory eco-tp-equiv-high NETLIST=$(TP_DIR)/final/final.v || status=1; \
	$(MAKE) --no-print-directory eco-tp-equiv-bad NETLIST=$(TP_DIR)/final/final.v || status=1; \
	exit $$status

# Stuck-at patterns of the test-point database, by the same rules as the
# kit-update ECO's, with planted faults drawn from the test points too
TP_PLANTED_UNDER := u_lane[1].u_state_ram.u_test_points. u_lane[2].u_param_ram.u_test_points.
TP_ATPG = $(MAKE) --no-print-directory ATPG_DIR=$(TP_DIR)/atpg ATPG_NETLIST=$(TP_DIR)/final/final.v \
          ATPG_DATABASE=$(TP_DIR)/final/final.def \
          ATPG_PLANTED_ARGS="$(foreach prefix,$(TP_PLANTED_UNDER),--include-under '$(prefix)')"
TP_ATPG_TARGETS := eco-tp-atpg eco-tp-atpg-sim eco-tp-atpg-bad-inputs eco-tp-atpg-planted eco-tp-atpg-proofs
.PHONY: $(TP_ATPG_TARGETS)

$(TP_ATPG_TARGETS): eco-tp-%: $(TP_DIR)/final/final.gds
	@$(TP_ATPG) $*

# Every check of the test-point layout, each run even after a failure, with
# misses listed in signoff/pending under DESIGN_eco_tp/checks/STEP
TP_CHECKS := eco-tp-check eco-tp-timing eco-tp-clocks eco-tp-equiv eco-tp-bench

eco-tp-checks:
	@$(PYTHON) scripts/run_steps.py --name eco_tp --pending signoff/pending --prefix $(DESIGN_NAME)_eco_tp/checks \
	  $(TP_CHECKS)

# The project's scripts on the test-point database, as on the kit-update
# ECO's
.PHONY: eco-tp-signoff-scripts
eco-tp-signoff-scripts: kit-update
	@$(MAKE) --no-print-directory signoff-scripts SCRIPT_STEPS="$(ECO_SCRIPT_STEPS)" \
	  SCRIPTS_KEY=$(DESIGN_NAME)_eco_tp/scripts SCRIPTS_LAYOUT=$(TP_DIR)/final SCRIPTS_DIR=$(TP_DIR)/signoff_scripts \
	  SCRIPTS_SIGNOFF=build/signoff/$(DESIGN_NAME)_eco_tp RC_RULES_DIR=$(KIT_UPDATED_RULES) \
	  ROUTE_LOG=$(TP_DIR)/final/route.log SCRIPTS_DESIGN=$(TP_DESIGN)

# Released test-point database
# The test-point stage rebuilt from the kit-update ECO database must equal the
# test-point database of release 1.4, whose checksums flow/eco_tp.sha256 holds.
# A change to a script that the ECOs share is taken only if the frozen, ECO
# and test-point checks all hold.
TP_SUMS_ARGS = --sums flow/eco_tp.sha256 --dir $(TP_DIR)/final --database "test-point database" \
               --target eco-tp-frozen-check

.PHONY: eco-tp-frozen-check eco-tp-record
eco-tp-frozen-check: $(TP_DIR)/final/final.gds
	$(PYTHON) scripts/check_frozen.py $(TP_SUMS_ARGS)

eco-tp-record: $(TP_DIR)/final/final.gds
	$(PYTHON) scripts/check_frozen.py $(TP_SUMS_ARGS) --built-by "the test-point stage on the kit-update ECO database" \
	  --record $(ECO_RECORD_COMMIT)
