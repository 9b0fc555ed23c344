# Kit update ECO

ECO_DIR := $(CURDIR)/build/$(DESIGN_NAME)_eco
ECO_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ECO_MODES := func scan_shift scan_capture
ECO_SDC_func := $(SDC_FILE)
ECO_SDC_scan_shift := $(CURDIR)/flow/cell_scheduler_scan_shift.sdc
ECO_SDC_scan_capture := $(CURDIR)/flow/cell_scheduler_scan_capture.sdc
ECO_SDC_FILES := $(foreach mode,$(ECO_MODES),$(ECO_SDC_$(mode)))
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) \
           WORK_HOME=$(ECO_DIR)/orfs BUILD_DIR=$(BUILD_DIR) FLOW_VARIANT=eco NUM_CORES=8
ECO_RESULTS := $(ECO_DIR)/orfs/results/sky130hd/$(DESIGN_NAME)/eco
ECO_LOGS := $(ECO_DIR)/orfs/logs/sky130hd/$(DESIGN_NAME)/eco

# Frozen layout, for which a snapshot can stand in
FROZEN_DIR ?= $(BUILD_DIR)/final
FROZEN_DB ?= $(FROZEN_DIR)/final.odb
FROZEN_DEF ?= $(FROZEN_DIR)/final.def

# The kit update's lists, layer RC and extraction rules
ECO_KIT = $(KIT_BANNED_CELLS) $(KIT_DONT_USE) $(KIT_SET_RC) \
          $(foreach rules,min nom max,$(KIT_UPDATED_RULES)/rules.openrcx.sky130A.$(rules).calibre)

ECO_TARGETS := eco eco-count eco-replace eco-repair eco-route eco-check eco-timing eco-clocks eco-equiv eco-bad-inputs \
               eco-frozen-check eco-record eco-tie-bad-inputs
.PHONY: $(ECO_TARGETS)
$(ECO_TARGETS): THREADS := 8

# Every check of the ECO layout, each run even after a failure, with misses
# listed in signoff/pending under DESIGN_eco/checks/STEP
ECO_CHECKS := eco-check eco-timing eco-clocks eco-equiv eco-bad-inputs eco-tie-bad-inputs

eco:
	@$(PYTHON) scripts/run_steps.py --name eco --pending signoff/pending --prefix $(DESIGN_NAME)_eco/checks $(ECO_CHECKS)

# Timing of a layout under the updated rules: parasitics extracted at each
# corner, then every mode at every corner as sign-off reads it. A target is
# missed by negative slack, by a limit broken, or by setup at the slow corner
# under the floor that a frozen database must leave the ECO, 0.05 ns above
# the frozen design's own 0.4 ns.
# $(1): folder, $(2): database, $(3): DEF, $(4): 1 to fail on a missed target
ECO_SETUP_AIM := 0.45

# Parasitics of the DEF $(2) at every corner with the updated rules, into
# the folder $(1)
define eco_extract
	@for corner in $(ECO_CORNERS); do \
	  case $$corner in ss_*) rules=max;; tt_*) rules=nom;; *) rules=min;; esac; \
	  echo "eco: extracting $$corner with the updated $$rules rules"; \
	  LEF_FILES="$(SYNTH_LEFS)" DEF_FILE=$(2) CORNER=$$corner SPEF_FILE=$(1)/$$corner.spef \
	  RC_RULES=$(KIT_UPDATED_RULES)/rules.openrcx.sky130A.$$rules.calibre \
	    openroad -exit -no_init -no_splash -threads $(THREADS) scripts/extract_parasitics.tcl \
	    > $(1)/extract_$$corner.log 2>&1 || { tail -20 $(1)/extract_$$corner.log; exit 1; }; \
	done
endef

define eco_timing
	$(call eco_extract,$(1),$(3))
	@rm -f $(1)/timing.rpt.new; missed=0; \
	for entry in $(foreach mode,$(ECO_MODES),$(mode)=$(ECO_SDC_$(mode))); do \
	  mode=$${entry%%=*}; sdc=$${entry#*=}; \
	  for corner in $(ECO_CORNERS); do \
	    case $$corner in ss_*) aim=$(ECO_SETUP_AIM);; *) aim=0;; esac; \
	    LIB_FILES="$(KIT_DIR)/lib/sky130_fd_sc_hd__$$corner.lib $(VIEWS_DIR)/$(SRAM).lib" DB_FILE=$(2) \
	    SPEF_FILE=$(1)/$$corner.spef SDC_FILE=$$sdc SIGNOFF_MODE=$$mode CORNER=$$corner SETUP_AIM=$$aim \
	      $(LAYOUT_SHELL) flow/eco/timing.tcl > $(1)/timing_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(1)/timing_$${mode}_$$corner.log; exit 1; }; \
	    grep '^eco_timing:' $(1)/timing_$${mode}_$$corner.log | tee -a $(1)/timing.rpt.new | grep -q 'met$$' \
	      || missed=$$((missed + 1)); \
	  done; \
	done; \
	mv $(1)/timing.rpt.new $(1)/timing.rpt; cat $(1)/timing.rpt; \
	test $(4) -eq 0 || test $$missed -eq 0 || { echo "eco: $$missed modes and corners miss a target"; exit 1; }
endef

# Count
# Banned instances of the frozen layout by class, and its timing under the
# updated rules, which the repair starts from
eco-count: $(ECO_DIR)/count/timing.rpt

$(ECO_DIR)/count/inputs.sha256: kit-update FORCE
	$(call digest,$(FROZEN_DB) $(FROZEN_DEF) $(KIT_BANNED_CELLS) flow/eco/count.tcl flow/eco/cells.tcl)

$(ECO_DIR)/count/count.odb: $(ECO_DIR)/count/inputs.sha256
	FROZEN_DB=$(FROZEN_DB) BANNED_CELLS=$(KIT_BANNED_CELLS) REPORT_FILE=$(@D)/count.rpt \
	BANNED_LIST=$(@D)/banned.txt CONNECTIONS_FILE=$(@D)/connections.txt SHARE_FILE=$(@D)/share.toml DB_FILE=$@ \
	  $(LAYOUT_SHELL) flow/eco/count.tcl > $(@D)/count.log 2>&1 || { tail -20 $(@D)/count.log; exit 1; }
	grep '^count:' $(@D)/count.log

$(ECO_DIR)/count/timing.inputs.sha256: $(ECO_DIR)/count/count.odb $(VIEWS) FORCE
	$(call digest,$< $(FROZEN_DEF) $(ECO_KIT) $(ECO_SDC_FILES) flow/eco/timing.tcl scripts/extract_parasitics.tcl,\
	  $(ECO_SETUP_AIM))

$(ECO_DIR)/count/timing.rpt: $(ECO_DIR)/count/timing.inputs.sha256
	$(call eco_timing,$(@D),$(ECO_DIR)/count/count.odb,$(FROZEN_DEF),0)

# Replace
# Each banned instance by allowed cells of the same function, legalized with
# every other cell held in place
eco-replace: $(ECO_DIR)/replace/replace.odb

$(ECO_DIR)/replace/inputs.sha256: $(ECO_DIR)/count/count.odb FORCE
	$(call digest,$< $(KIT_BANNED_CELLS) flow/eco/replace.tcl flow/eco/cells.tcl flow/tie_padding.tcl)

$(ECO_DIR)/replace/replace.odb: $(ECO_DIR)/replace/inputs.sha256
	DB_FILE=$(ECO_DIR)/count/count.odb BANNED_CELLS=$(KIT_BANNED_CELLS) CHANGES_FILE=$(@D)/changes.txt OUT_DB=$@ \
	  $(LAYOUT_SHELL) flow/eco/replace.tcl > $(@D)/replace.log 2>&1 || { tail -20 $(@D)/replace.log; exit 1; }
	grep '^replace:' $(@D)/replace.log

# Repair
# Slew, setup and hold in func with the test controls free, then hold in
# scan_shift and in scan_capture, on the frozen layout's updated parasitics
# and the updated layer RC, with the banned cells as don't-use. Capture's
# hold takes the pin skew between clk and ref_clk that the chip's top may
# leave in test mode.
eco-repair: $(ECO_DIR)/repair/repair.odb

# Setup is repaired to the frozen design's aim with a little to spare, and
# hold to 0.1 ns, for the difference between the repair's parasitics (the
# frozen layout's, with estimates on the nets that the ECO changes) and the
# extraction after routing.
ECO_SETUP_MARGIN := 0.45
ECO_HOLD_MARGIN := 0.1
ECO_SLEW_MARGIN := 5
ECO_CAP_MARGIN := 5

ECO_REPAIR_ENV = CORNERS="$(ECO_CORNERS)" CELL_LIB_DIR=$(KIT_DIR)/lib SRAM_LIB=$(VIEWS_DIR)/$(SRAM).lib \
  SPEF_DIR=$(ECO_DIR)/count SET_RC=$(KIT_SET_RC) DONT_USE=$(KIT_DONT_USE) SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  CAP_MARGIN=$(ECO_CAP_MARGIN) SETUP_MARGIN=$(ECO_SETUP_MARGIN) HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  CHANGES_FILE=$(ECO_DIR)/repair/changes.txt

$(ECO_DIR)/repair/inputs.sha256: $(ECO_DIR)/replace/replace.odb $(ECO_DIR)/count/timing.rpt FORCE
	$(call digest,$< $(ECO_CORNERS:%=$(ECO_DIR)/count/%.spef) $(ECO_KIT) $(ECO_SDC_FILES) $(VIEWS) \
	  flow/eco/repair.tcl flow/eco/cells.tcl flow/tie_padding.tcl,\
	  $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN))

$(ECO_DIR)/repair/repair.odb: $(ECO_DIR)/repair/inputs.sha256
	rm -f $(@D)/changes.txt
	$(ECO_REPAIR_ENV) DB_FILE=$(ECO_DIR)/replace/replace.odb ECO_MODE=func SDC_FILE=$(ECO_SDC_func) \
	OUT_DB=$(@D)/repair_func.odb \
	  $(LAYOUT_SHELL) flow/eco/repair.tcl > $(@D)/repair_func.log 2>&1 || { tail -20 $(@D)/repair_func.log; exit 1; }
	grep '^repair:' $(@D)/repair_func.log
	$(ECO_REPAIR_ENV) DB_FILE=$(@D)/repair_func.odb ECO_MODE=scan_shift \
	SDC_FILE=$(ECO_SDC_scan_shift) OUT_DB=$(@D)/repair_scan_shift.odb \
	  $(LAYOUT_SHELL) flow/eco/repair.tcl > $(@D)/repair_scan_shift.log 2>&1 \
	  || { tail -20 $(@D)/repair_scan_shift.log; exit 1; }
	grep '^repair:' $(@D)/repair_scan_shift.log
	$(ECO_REPAIR_ENV) DB_FILE=$(@D)/repair_scan_shift.odb ECO_MODE=scan_capture \
	SDC_FILE=$(ECO_SDC_scan_capture) OUT_DB=$@ \
	  $(LAYOUT_SHELL) flow/eco/repair.tcl > $(@D)/repair_scan_capture.log 2>&1 \
	  || { tail -20 $(@D)/repair_scan_capture.log; exit 1; }
	grep '^repair:' $(@D)/repair_scan_capture.log

# Route
# The touched nets again, then fill and supplies, and the ECO database with
# the GDS merged as the flow's final stage merges it
eco-route: $(ECO_DIR)/final/final.gds

ECO_SIGNAL_LAYERS := met1-met4

# A clock net that must be rerouted takes the signal layers, as in the frozen
# flow, whose leaf nets run on met1 and met2. Held to met3 and met4, a leaf net
# needs a via stack at each sink and came out with half again its wire
# capacitance.
ECO_CLOCK_LAYERS := $(ECO_SIGNAL_LAYERS)
ECO_DIODE := sky130_fd_sc_hd__diode_2
ECO_FILL := sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

$(ECO_DIR)/route/inputs.sha256: $(ECO_DIR)/repair/repair.odb FORCE
	$(call digest,$< $(ECO_DIR)/count/connections.txt $(CONFIG) $(VIEWS) flow/eco/route.tcl flow/eco/cells.tcl \
	  flow/grt_pre.tcl flow/tie_padding.tcl,$(ECO_SIGNAL_LAYERS) $(ECO_CLOCK_LAYERS) $(ECO_DIODE) $(ECO_FILL))

$(ECO_DIR)/final/final.gds: $(ECO_DIR)/route/inputs.sha256
	@mkdir -p $(ECO_DIR)/final $(ECO_RESULTS) $(ECO_LOGS)
	DB_FILE=$(ECO_DIR)/repair/repair.odb CONNECTIONS_FILE=$(ECO_DIR)/count/connections.txt FLOW_DIR=$(CURDIR)/flow \
	SIGNAL_LAYERS=$(ECO_SIGNAL_LAYERS) CLOCK_LAYERS=$(ECO_CLOCK_LAYERS) DIODE_CELL=$(ECO_DIODE) \
	FILL_CELLS="$(ECO_FILL)" DRC_REPORT=$(ECO_DIR)/route/route_drc.rpt ANTENNA_REPORT=$(ECO_DIR)/route/antenna.rpt \
	OUT_DB=$(ECO_DIR)/route/route.odb DEF_FILE=$(ECO_DIR)/final/final.def NETLIST_FILE=$(ECO_DIR)/final/final.v \
	CONGESTION_REPORT=$(ECO_DIR)/route/congestion.rpt \
	  $(LAYOUT_SHELL) flow/eco/route.tcl > $(ECO_DIR)/route/route.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/route/route.log; exit 1; }
	grep '^route:' $(ECO_DIR)/route/route.log
	grep 'Number of violations' $(ECO_DIR)/route/route.log | tail -1
	cp $(ECO_DIR)/route/route.odb $(ECO_DIR)/final/final.odb
	cp $(ECO_DIR)/final/final.def $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW) do-gds
	cp $(ECO_RESULTS)/6_final.gds $@

# Released ECO database
# The ECO rebuilt from the frozen database must equal the ECO database of the
# release, whose checksums flow/eco.sha256 holds. A new frozen database gives
# a new ECO database, so record both together.
ECO_SUMS_ARGS = --sums flow/eco.sha256 --dir $(ECO_DIR)/final --database "kit-update ECO database" \
                --target eco-frozen-check
ECO_RECORD_COMMIT ?= $$(git rev-parse --short HEAD)

eco-frozen-check: $(ECO_DIR)/final/final.gds
	$(PYTHON) scripts/check_frozen.py $(ECO_SUMS_ARGS)

eco-record: $(ECO_DIR)/final/final.gds
	$(PYTHON) scripts/check_frozen.py $(ECO_SUMS_ARGS) --built-by "the ECO's route stage on the frozen database" \
	  --record $(ECO_RECORD_COMMIT)

# Checks
# Banned instances, changed share, SRAMs and pins against the frozen layout,
# and the counts that the sign-off goal on the share takes
eco-check: $(ECO_DIR)/final/final.gds
	$(PYTHON) scripts/check_eco.py --frozen-def $(FROZEN_DEF) --eco-def $(ECO_DIR)/final/final.def \
	  --banned $(KIT_BANNED_CELLS) --config signoff/$(DESIGN_NAME)_eco.toml --report $(ECO_DIR)/final/check.rpt

eco-timing: $(ECO_DIR)/final/timing.rpt

$(ECO_DIR)/final/timing.inputs.sha256: $(ECO_DIR)/final/final.gds FORCE
	$(call digest,$(ECO_DIR)/final/final.def $(ECO_KIT) $(ECO_SDC_FILES) flow/eco/timing.tcl \
	  scripts/extract_parasitics.tcl,$(ECO_SETUP_AIM))

$(ECO_DIR)/final/timing.rpt: $(ECO_DIR)/final/timing.inputs.sha256
	$(call eco_timing,$(@D),$(ECO_DIR)/final/final.odb,$(ECO_DIR)/final/final.def,1)

# Insertion, skew and slew of every tree on the updated parasitics, with
# each tree's latest sink at most 3.3 ns
eco-clocks: $(ECO_DIR)/final/timing.rpt
	@$(PYTHON) scripts/check_clock_trees.py --def $(ECO_DIR)/final/final.def --spef-dir $(ECO_DIR)/final \
	  --build-dir $(ECO_DIR)/final/clocks > $(ECO_DIR)/final/clocks.rpt 2>&1; status=$$?; \
	cat $(ECO_DIR)/final/clocks.rpt; test $$status -eq 0
	@! grep 'margin to 3.3 ns -' $(ECO_DIR)/final/clocks.rpt || { echo "eco: a tree is over 3.3 ns"; exit 1; }

# Clock-pin slews, pin by pin, of the frozen layout and the ECO layout on the
# updated parasitics, with the wiring of the nets whose sinks got slower
.PHONY: eco-slew
ECO_SLEW_CORNER := tt_025C_1v80

eco-slew: $(ECO_DIR)/count/timing.rpt $(ECO_DIR)/final/timing.rpt
	$(PYTHON) scripts/clock_slew_compare.py --before-db $(FROZEN_DB) --before-def $(FROZEN_DEF) \
	  --before-spef $(ECO_DIR)/count/$(ECO_SLEW_CORNER).spef --after-db $(ECO_DIR)/final/final.odb \
	  --after-def $(ECO_DIR)/final/final.def --after-spef $(ECO_DIR)/final/$(ECO_SLEW_CORNER).spef \
	  --liberty $(KIT_DIR)/lib/sky130_fd_sc_hd__$(ECO_SLEW_CORNER).lib --liberty $(VIEWS_DIR)/$(SRAM).lib \
	  --sdc $(ECO_SDC_func) --layout-shell $(OPENROAD_EXE) --threads $(THREADS) --build-dir $(ECO_DIR)/slew

# The ECO netlist proved against the RTL, as the placed netlist is
eco-equiv: $(ECO_DIR)/final/final.gds
	$(call prove_equivalence,$(realpath $(ECO_DIR))/equiv,$(ECO_DIR)/final/final.v,$(BUILD_DIR)/synth/stages)

# The check's bad inputs, each of which it must fail
eco-bad-inputs: $(ECO_DIR)/final/final.gds
	$(PYTHON) tests/test_check_eco.py --frozen-def $(FROZEN_DEF) --eco-def $(ECO_DIR)/final/final.def \
	  --banned $(KIT_BANNED_CELLS) --config signoff/$(DESIGN_NAME)_eco.toml --build-dir $(ECO_DIR)/bad

# The tie check of the ECO's placement on the replace stage's cells, then on
# one of them moved to abut a tie cell on either side, which it must fail,
# and to one site clear of it and into the next row, which it must pass
eco-tie-bad-inputs: $(ECO_DIR)/replace/replace.odb
	@mkdir -p $(ECO_DIR)/bad
	DB_FILE=$< CHANGES_FILE=$(ECO_DIR)/replace/changes.txt \
	  $(LAYOUT_SHELL) tests/test_eco_ties.tcl > $(ECO_DIR)/bad/ties.log 2>&1; status=$$?; \
	grep '^test_eco_ties:' $(ECO_DIR)/bad/ties.log; test $$status -eq 0
