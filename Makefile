# Cell scheduler build

DESIGN_NAME := cell_scheduler
THREADS := 8
PYTHON ?= python3

BUILD_DIR := $(CURDIR)/build/$(DESIGN_NAME)
ORFS_HOME := $(BUILD_DIR)/orfs
ORFS_RESULTS := $(ORFS_HOME)/results/sky130hd/$(DESIGN_NAME)/base
ORFS_LOGS := $(ORFS_HOME)/logs/sky130hd/$(DESIGN_NAME)/base
ORFS_REPORTS := $(ORFS_HOME)/reports/sky130hd/$(DESIGN_NAME)/base
CONFIG := $(CURDIR)/flow/config.mk
SDC_FILE := $(CURDIR)/flow/cell_scheduler.sdc
SCAN_SHIFT_SDC := $(CURDIR)/flow/cell_scheduler_scan_shift.sdc
SCAN_CAPTURE_SDC := $(CURDIR)/flow/cell_scheduler_scan_capture.sdc
SIGNOFF_DIR := /opt/signoff

# Synthesis takes the RTL's own FLOWS_PER_LANE. A value given to make serves
# size trials only, since sign-off reads the RTL with its default.
FLOWS_PER_LANE ?=

RTL_FILES := $(addprefix $(CURDIR)/,$(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["files"])'))

# Kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
KIT_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SLOW_LIB := $(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(KIT_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
VIEWS_DIR := $(BUILD_DIR)/views
VIEWS := $(VIEWS_DIR)/$(SRAM).lib $(VIEWS_DIR)/$(SRAM).lef

SYNTH_LIBS := $(SLOW_LIB) $(VIEWS_DIR)/$(SRAM).lib
SYNTH_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
              $(VIEWS_DIR)/$(SRAM).lef

# The layout flow, one stage a call
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) \
       WORK_HOME=$(ORFS_HOME) BUILD_DIR=$(BUILD_DIR)

# The platform's list of barred cells and the hold margin, as the flow sees them
DONT_USE_CELLS = $(filter sky130_%,$(shell $(ORFS) -s print-DONT_USE_CELLS))
HOLD_SLACK_MARGIN = $(lastword $(shell $(ORFS) -s print-HOLD_SLACK_MARGIN))

include tools/tools.mk
include flow/kit_update.mk
include flow/eco.mk
include atpg/atpg.mk
include flow/pins.mk
include eco/test_points.mk
include eco/mbist.mk
include eco/mbist_faults.mk
include eco/revb1.mk
include flow/eco_tp.mk
include flow/eco_mbist.mk
include atpg/mbist.mk
include flow/revb.mk
include flow/revb1.mk
include flow/revb1_equiv.mk
include atpg/revb.mk
include atpg/revb1.mk

.DEFAULT_GOAL := all

.PHONY: all synth synth-units floorplan global_place place cts route final signoff early ci ci-function ci-place \
        floorplan-check cases equiv views picture congestion-picture flow-checks clean FORCE
.DELETE_ON_ERROR:

all: final

# A stage's digest holds its settings and the sums of its input files. It is
# rewritten only when one of them changes, so a stage reruns on a change of
# content and not on a new time stamp.
define digest
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# SRAM views
# The flow reads copies of the SRAM's views: the Liberty without the 0.04 ns
# slew limit on the address and mask pins, which stops repair at the slow
# corner, and the LEF with a gate area on every input pin, without which the
# router leaves antenna faults on the nets into the macro.
views: $(VIEWS)

$(VIEWS_DIR)/$(SRAM).lib: $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(VIEWS_DIR)/$(SRAM).lef: $(SRAM_DIR)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# Synthesis
synth: $(BUILD_DIR)/synth/synth.v

$(BUILD_DIR)/synth/inputs.sha256: $(VIEWS) FORCE
	$(call digest,$(RTL_FILES) tools/synth.tcl $(SDC_FILE) $(SYNTH_LIBS) $(SYNTH_LEFS),\
	  FLOWS_PER_LANE=$(FLOWS_PER_LANE) $(DONT_USE_CELLS))

$(BUILD_DIR)/synth/synth.v: $(BUILD_DIR)/synth/inputs.sha256
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL in rtl/"; exit 1; }
	rm -rf $(@D)/stages $(@D)/run.json
	$(call synthesize,$(@D))

# Unit sizes, from a run that keeps the hierarchy
synth-units: $(BUILD_DIR)/synth_units/cells.rpt

$(BUILD_DIR)/synth_units/cells.rpt: $(BUILD_DIR)/synth/inputs.sha256
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,$(@D),SYNTH_UNITS=1)

# Floorplan
floorplan: $(BUILD_DIR)/floorplan/floorplan.odb

FLOORPLAN_SCRIPTS = $(wildcard flow/floorplan.py flow/macro_place.tcl flow/pdn.tcl flow/io_place.tcl \
                    flow/scan_replace.tcl)

# A revision's own inputs, last floorplan step and scan hold settings, which
# the frozen flow leaves empty
STAGE_INPUTS ?=
FLOORPLAN_FINISH ?=
SCAN_HOLD_SETTINGS ?=

$(BUILD_DIR)/floorplan/inputs.sha256: $(BUILD_DIR)/synth/synth.v $(VIEWS) FORCE
	$(call digest,$(BUILD_DIR)/synth/synth.v $(SDC_FILE) $(CONFIG) $(VIEWS) $(FLOORPLAN_SCRIPTS) $(STAGE_INPUTS))

$(BUILD_DIR)/floorplan/floorplan.odb: $(BUILD_DIR)/floorplan/inputs.sha256
	mkdir -p $(ORFS_RESULTS)
	cp $(BUILD_DIR)/synth/synth.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(FLOORPLAN_FINISH)
	cp $(ORFS_RESULTS)/2_floorplan.odb $@
	cp $(ORFS_RESULTS)/2_floorplan.sdc $(@D)/floorplan.sdc

# Global placement and scan stitching
global_place: $(BUILD_DIR)/global_place/global_place.odb

$(BUILD_DIR)/global_place/inputs.sha256: $(BUILD_DIR)/floorplan/floorplan.odb FORCE
	$(call digest,$< $(<D)/floorplan.sdc $(CONFIG) $(wildcard flow/scan_stitch.tcl))

$(BUILD_DIR)/global_place/global_place.odb: $(BUILD_DIR)/global_place/inputs.sha256
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(ORFS_RESULTS)/3_3_place_gp.odb $@

# Repair and detailed placement
place: $(BUILD_DIR)/place/place.odb

$(BUILD_DIR)/place/inputs.sha256: $(BUILD_DIR)/global_place/global_place.odb FORCE
	$(call digest,$< $(BUILD_DIR)/floorplan/floorplan.sdc $(CONFIG) flow/tie_padding.tcl)

$(BUILD_DIR)/place/place.odb: $(BUILD_DIR)/place/inputs.sha256
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(ORFS_RESULTS)/3_place.odb $@
	cp $(ORFS_RESULTS)/3_place.sdc $(@D)/place.sdc

# Clock tree and timing repair
cts: $(BUILD_DIR)/cts/cts.odb

$(BUILD_DIR)/cts/inputs.sha256: $(BUILD_DIR)/place/place.odb FORCE
	$(call digest,$< $(<D)/place.sdc $(CONFIG) $(SDC_FILE) $(SCAN_SHIFT_SDC) $(SCAN_CAPTURE_SDC) flow/cts_post.tcl \
	  flow/tie_padding.tcl \
	  flow/scan_hold.tcl $(wildcard flow/cts_pre.tcl) $(CLOCK_TREE_TCL),$(SCAN_HOLD_SETTINGS))

# The flow repairs hold in func, with scan_en free. Hold in scan_shift, where
# one clock drives both trees, and in scan_capture, with the pin skew that
# the top may leave between the two clock pins, is repaired after it to the
# same margin, at every corner.
TYPICAL_LIB := $(KIT_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SCAN_HOLD_ENV = DB_FILE=$(ORFS_RESULTS)/4_cts.odb PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) \
  SLOW_LIB_FILES="$(SLOW_LIB) $(VIEWS_DIR)/$(SRAM).lib" TYPICAL_LIB_FILES="$(TYPICAL_LIB) $(VIEWS_DIR)/$(SRAM).lib" \
  FAST_LIB_FILES="$(FAST_LIB) $(VIEWS_DIR)/$(SRAM).lib" $(SCAN_HOLD_SETTINGS)

$(BUILD_DIR)/cts/cts.odb: $(BUILD_DIR)/cts/inputs.sha256
	$(ORFS) do-cts
	$(SCAN_HOLD_ENV) SCAN_MODE=scan_shift SCAN_SDC=$(SCAN_SHIFT_SDC) \
	  $(LAYOUT_SHELL) flow/scan_hold.tcl > $(ORFS_LOGS)/4_2_scan_hold.log 2>&1 \
	  || { tail -20 $(ORFS_LOGS)/4_2_scan_hold.log; exit 1; }
	grep '^scan_hold:' $(ORFS_LOGS)/4_2_scan_hold.log
	$(SCAN_HOLD_ENV) SCAN_MODE=scan_capture SCAN_SDC=$(SCAN_CAPTURE_SDC) \
	  $(LAYOUT_SHELL) flow/scan_hold.tcl > $(ORFS_LOGS)/4_3_capture_hold.log 2>&1 \
	  || { tail -20 $(ORFS_LOGS)/4_3_capture_hold.log; exit 1; }
	grep '^scan_hold:' $(ORFS_LOGS)/4_3_capture_hold.log
	cp $(ORFS_RESULTS)/4_cts.odb $@
	cp $(ORFS_RESULTS)/4_cts.sdc $(@D)/cts.sdc

# Routing
route: $(BUILD_DIR)/route/route.odb

$(BUILD_DIR)/route/inputs.sha256: $(BUILD_DIR)/cts/cts.odb FORCE
	$(call digest,$< $(<D)/cts.sdc $(CONFIG) flow/grt_pre.tcl flow/tie_padding.tcl)

$(BUILD_DIR)/route/route.odb: $(BUILD_DIR)/route/inputs.sha256
	$(ORFS) do-route
	cp $(ORFS_RESULTS)/5_route.odb $@
	cp $(ORFS_RESULTS)/5_route.sdc $(@D)/route.sdc

# Fill, final reports and GDS
final: $(BUILD_DIR)/final/final.gds

$(BUILD_DIR)/final/inputs.sha256: $(BUILD_DIR)/route/route.odb FORCE
	$(call digest,$< $(<D)/route.sdc $(CONFIG))

$(BUILD_DIR)/final/final.gds: $(BUILD_DIR)/final/inputs.sha256
	$(ORFS) do-finish do-gds
	cp $(ORFS_RESULTS)/6_final.odb $(ORFS_RESULTS)/6_final.def $(ORFS_RESULTS)/6_final.v $(@D)/
	cd $(@D) && mv 6_final.odb final.odb && mv 6_final.def final.def && mv 6_final.v final.v
	cp $(ORFS_RESULTS)/6_final.gds $@

# Frozen database
# The final stage rebuilt from the committed files must equal the frozen
# database, whose checksums flow/frozen.sha256 holds.
.PHONY: frozen-check frozen-record

frozen-check: $(BUILD_DIR)/final/final.gds
	$(PYTHON) scripts/check_frozen.py --sums flow/frozen.sha256 --dir $(BUILD_DIR)/final

frozen-record: $(BUILD_DIR)/final/final.gds
	$(PYTHON) scripts/check_frozen.py --sums flow/frozen.sha256 --dir $(BUILD_DIR)/final \
	  --record $$(git rev-parse --short HEAD)

# Congestion picture of the last layout's first global routing pass
congestion-picture: $(BUILD_DIR)/final/final.gds
	$(PYTHON) scripts/congestion_map.py $(ORFS_REPORTS)/congestion.rpt --def $(BUILD_DIR)/final/final.def \
	  --macro-lef $(VIEWS_DIR)/$(SRAM).lef --title "$(TITLE)" --output $(OUTPUT)

# Routing usage of the channels between the SRAMs at the last global routing
# pass, with a map of every gcell's usage
.PHONY: channel-usage eco-channel-usage
CHANNEL_DB ?= $(ORFS_RESULTS)/5_1_grt.odb
CHANNEL_DIR ?= $(BUILD_DIR)/channel_usage

channel-usage:
	@mkdir -p $(CHANNEL_DIR)
	DB_FILE=$(CHANNEL_DB) USAGE_FILE=$(CHANNEL_DIR)/usage.txt $(LAYOUT_SHELL) scripts/channel_usage.tcl \
	  > $(CHANNEL_DIR)/channel_usage.log 2>&1 || { tail -20 $(CHANNEL_DIR)/channel_usage.log; exit 1; }
	grep '^channel_usage:' $(CHANNEL_DIR)/channel_usage.log
	$(PYTHON) scripts/usage_map.py $(CHANNEL_DIR)/usage.txt --output $(CHANNEL_DIR)/usage.png

eco-channel-usage:
	@$(MAKE) --no-print-directory channel-usage CHANNEL_DB=$(ECO_DIR)/route/route.odb CHANNEL_DIR=$(ECO_DIR)/channel_usage

# Sign-off: the sign-off command and the project's own scripts on the frozen
# database, then the kit-update ECO database made from it, then the
# test-point database made from that, then the MBIST database made from
# that, and the same on each, each run whatever the others give. Each ECO
# database's patterns come before its sign-off, whose planted faults run them.
# Revision B depends on the RTL and the kit update alone, so it is built and
# signed off beside the ECO chain, on its own cores, then held to its
# checksums, and revision B1 is fixed on it and signed off after it; both
# logs are printed at the end.
signoff: $(BUILD_DIR)/final/final.gds
	@status=0; \
	signoff run signoff/$(DESIGN_NAME).toml || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	$(MAKE) --no-print-directory $(MBIST_DESIGN) kit-update || status=1; \
	mkdir -p $(REVB_DIR) $(REVB1_DIR); \
	{ revb_status=0; \
	  $(MAKE) --no-print-directory revb-signoff REVB_PREREQS= > $(REVB_DIR)/signoff.log 2>&1 || revb_status=1; \
	  $(MAKE) --no-print-directory revb-frozen-check REVB_PREREQS= >> $(REVB_DIR)/signoff.log 2>&1 || revb_status=1; \
	  $(MAKE) --no-print-directory revb1-signoff REVB_PREREQS= > $(REVB1_DIR)/signoff.log 2>&1 || revb_status=1; \
	  exit $$revb_status; } & revb=$$!; \
	$(MAKE) --no-print-directory eco-route || status=1; \
	$(MAKE) --no-print-directory eco-frozen-check || status=1; \
	$(MAKE) --no-print-directory atpg || status=1; \
	signoff run signoff/$(DESIGN_NAME)_eco.toml -j 8 || status=1; \
	$(MAKE) --no-print-directory eco || status=1; \
	$(MAKE) --no-print-directory eco-signoff-scripts || status=1; \
	$(MAKE) --no-print-directory eco-tp-layout eco-tp-synth || status=1; \
	$(MAKE) --no-print-directory eco-tp-frozen-check || status=1; \
	$(MAKE) --no-print-directory eco-tp-atpg || status=1; \
	signoff run signoff/$(DESIGN_NAME)_eco_tp.toml -j 8 || status=1; \
	$(MAKE) --no-print-directory eco-tp-checks || status=1; \
	$(MAKE) --no-print-directory eco-tp-signoff-scripts || status=1; \
	$(MAKE) --no-print-directory eco-mbist-layout eco-mbist-synth || status=1; \
	$(MAKE) --no-print-directory eco-mbist-frozen-check || status=1; \
	$(MAKE) --no-print-directory eco-mbist-atpg eco-mbist-program || status=1; \
	signoff run signoff/$(DESIGN_NAME)_eco_mbist.toml -j 8 || status=1; \
	$(MAKE) --no-print-directory eco-mbist-checks || status=1; \
	$(MAKE) --no-print-directory eco-mbist-signoff-scripts || status=1; \
	wait $$revb || status=1; \
	cat $(REVB_DIR)/signoff.log $(REVB1_DIR)/signoff.log; \
	exit $$status

# The project's scripts on the ECO database, with the ECO sign-off's
# parasitics or, where they are missing, the kit update's extraction rules,
# and the overflow of the ECO's own global routing. The bad inputs test the
# scripts, so they are left out.
ECO_SCRIPT_STEPS = signoff-scan signoff-unknowns signoff-clocks signoff-outline signoff-power signoff-congestion \
                   signoff-pins

.PHONY: eco-signoff-scripts
eco-signoff-scripts: kit-update
	@$(MAKE) --no-print-directory signoff-scripts SCRIPT_STEPS="$(ECO_SCRIPT_STEPS)" SCRIPTS_KEY=$(DESIGN_NAME)_eco/scripts \
	  SCRIPTS_LAYOUT=$(CURDIR)/build/$(DESIGN_NAME)_eco/final SCRIPTS_DIR=$(CURDIR)/build/$(DESIGN_NAME)_eco/signoff_scripts \
	  SCRIPTS_SIGNOFF=build/signoff/$(DESIGN_NAME)_eco RC_RULES_DIR=$(KIT_UPDATED_RULES) \
	  ROUTE_LOG=$(ECO_DIR)/route/route.log

# Own sign-off scripts
# What sign-off does not measure, on the final layout: scan shift, unknown
# outputs, clock trees, outline and idle power, then the bad input of each,
# which each script must fail. Each step runs even after a failure. A step
# that fails with a row DESIGN/scripts/STEP in signoff/pending is a listed
# miss, and a row under which nothing fails is an error. The scripts take
# sign-off's parasitics where they are newer than the layout, else the clock
# step's own, which it extracts.
SCRIPTS_LAYOUT ?= $(BUILD_DIR)/final
SCRIPTS_DIR ?= $(BUILD_DIR)/signoff_scripts
SCRIPTS_SIGNOFF ?= build/signoff/$(DESIGN_NAME)
SCRIPTS_SPEF = --spef-dir $(SCRIPTS_SIGNOFF)/parasitics --spef-dir $(SCRIPTS_DIR)/clocks
SCRIPTS_KEY ?= $(DESIGN_NAME)/scripts
export RC_RULES_DIR
SCRIPT_STEPS = signoff-scan signoff-unknowns signoff-clocks signoff-outline signoff-power signoff-congestion \
               signoff-pins signoff-bad-inputs signoff-pins-bad-inputs

.PHONY: signoff-scripts $(SCRIPT_STEPS)

signoff-scripts: $(SCRIPTS_LAYOUT)/final.gds
	@$(PYTHON) scripts/run_steps.py --name signoff-scripts --pending signoff/pending --prefix $(SCRIPTS_KEY) \
	  $(SCRIPT_STEPS)

# A layout with spares names them in SCAN_SPARES, and a metal-only fix on it
# its connection list in SPARE_CONNECTIONS, whose spares count as ordinary
# cells. SCRIPTS_DESIGN is the database's design description: the four-state
# check simulates its RTL and the power check runs its bench's workload.
SCRIPTS_DESIGN ?= $(CURDIR)/design.json
SCAN_SPARES ?=
SPARE_CONNECTIONS ?=
SCRIPTS_IN_USE = $(if $(SPARE_CONNECTIONS),--spare-connections $(SPARE_CONNECTIONS))
signoff-scan:
	$(PYTHON) scripts/check_scan_chains.py --netlist $(SCRIPTS_LAYOUT)/final.v --build-dir $(SCRIPTS_DIR)/scan \
	  $(if $(SCAN_SPARES),--spares '$(SCAN_SPARES)') $(SCRIPTS_IN_USE)

signoff-unknowns:
	$(PYTHON) scripts/check_unknown_outputs.py --design $(SCRIPTS_DESIGN) --build-dir $(SCRIPTS_DIR)/unknowns

signoff-clocks:
	$(PYTHON) scripts/check_clock_trees.py --def $(SCRIPTS_LAYOUT)/final.def $(SCRIPTS_SPEF) \
	  --build-dir $(SCRIPTS_DIR)/clocks $(SCRIPTS_IN_USE)

OUTLINE_NETLIST ?= $(BUILD_DIR)/synth/synth.v
signoff-outline:
	$(PYTHON) scripts/check_outline.py --def $(SCRIPTS_LAYOUT)/final.def --netlist $(OUTLINE_NETLIST) \
	  $(if $(SCAN_SPARES),--spares '$(SCAN_SPARES)') $(SCRIPTS_IN_USE)

# Idle power is judged at the slow corner and reported at the other two
signoff-power:
	$(PYTHON) scripts/check_idle_power.py --netlist $(SCRIPTS_LAYOUT)/final.v --def $(SCRIPTS_LAYOUT)/final.def \
	  $(SCRIPTS_SPEF) --design $(SCRIPTS_DESIGN) --build-dir $(SCRIPTS_DIR)/power

# Detailed routing starts from the last global routing pass, which must have
# no overflow
signoff-congestion:
	$(check_route_overflow)

signoff-bad-inputs:
	$(PYTHON) tests/test_signoff_scripts.py --netlist $(BUILD_DIR)/final/final.v --def $(BUILD_DIR)/final/final.def \
	  $(SCRIPTS_SPEF) --build-dir $(SCRIPTS_DIR)/bad

# SRAM timing
# The kit's SRAM views and the derates that they support, then the slack at
# every SRAM pin of the final layout under those derates and under the worst
# read delay of any view
.PHONY: sram-timing

sram-timing: $(BUILD_DIR)/final/final.gds $(VIEWS)
	$(PYTHON) scripts/sram_views.py
	$(PYTHON) scripts/sram_paths.py --def $(BUILD_DIR)/final/final.def $(SCRIPTS_SPEF) \
	  --build-dir $(BUILD_DIR)/sram_timing

# Worst paths
# The five worst setup and hold endpoints of each mode and corner, on
# sign-off's parasitics, or on the script's own extraction where those are
# older than the layout. The table goes to worst_paths.rpt.
.PHONY: worst-paths


worst-paths:
	$(PYTHON) scripts/worst_paths.py --def $(BUILD_DIR)/final/final.def \
	  --spef-dir build/signoff/$(DESIGN_NAME)/parasitics --build-dir $(BUILD_DIR)/worst_paths

# Hand-off views
# What the chip's top level takes of a database, in one folder. make handoff
# builds and checks the five databases one after the other, each through
# handoff-views with HANDOFF_DATABASE set, and counts them. The views read the
# final files where they lie and rerun no stage of the flow; a database that
# is not there fails with its missing file.
HANDOFF_DATABASES := frozen eco eco_tp eco_mbist revb revb1
HANDOFF_DATABASE ?= frozen
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_POWER_CORNERS := ss_100C_1v60 tt_025C_1v80

# Each database, its own sign-off's parasitics, the rules that sign-off must
# have extracted them with, the simulations that its power report may take,
# and the design description whose bench runs the workload where it takes
# none: the frozen design's, or the patched RTL's
HANDOFF_LAYOUT_frozen := $(BUILD_DIR)/final
HANDOFF_DIR_frozen := $(BUILD_DIR)/handoff
HANDOFF_PARASITICS_frozen := $(CURDIR)/build/signoff/$(DESIGN_NAME)/parasitics
HANDOFF_RULES_frozen := $(PDK_ROOT)/sky130A/libs.tech/openlane
HANDOFF_ACTIVITY_frozen := $(SCRIPTS_DIR)/power

HANDOFF_LAYOUT_eco := $(ECO_DIR)/final
HANDOFF_DIR_eco := $(ECO_DIR)/handoff
HANDOFF_PARASITICS_eco := $(CURDIR)/build/signoff/$(DESIGN_NAME)_eco/parasitics
HANDOFF_RULES_eco := $(KIT_UPDATED_RULES)
HANDOFF_ACTIVITY_eco :=

HANDOFF_LAYOUT_eco_tp := $(TP_DIR)/final
HANDOFF_DIR_eco_tp := $(TP_DIR)/handoff
HANDOFF_PARASITICS_eco_tp := $(CURDIR)/build/signoff/$(DESIGN_NAME)_eco_tp/parasitics
HANDOFF_RULES_eco_tp := $(KIT_UPDATED_RULES)
HANDOFF_ACTIVITY_eco_tp :=
HANDOFF_DESIGN_eco_tp := $(TP_DESIGN)

HANDOFF_LAYOUT_eco_mbist := $(MBL_DIR)/final
HANDOFF_DIR_eco_mbist := $(MBL_DIR)/handoff
HANDOFF_PARASITICS_eco_mbist := $(CURDIR)/build/signoff/$(DESIGN_NAME)_eco_mbist/parasitics
HANDOFF_RULES_eco_mbist := $(KIT_UPDATED_RULES)
HANDOFF_ACTIVITY_eco_mbist :=
HANDOFF_DESIGN_eco_mbist := $(MBIST_DESIGN)

HANDOFF_LAYOUT_revb := $(REVB_DIR)/final
HANDOFF_DIR_revb := $(REVB_DIR)/handoff
HANDOFF_PARASITICS_revb := $(CURDIR)/build/signoff/$(DESIGN_NAME)_revb/parasitics
HANDOFF_RULES_revb := $(KIT_UPDATED_RULES)
HANDOFF_ACTIVITY_revb :=
HANDOFF_DESIGN_revb := $(MBIST_DESIGN)

HANDOFF_LAYOUT_revb1 := $(REVB1_DIR)/final
HANDOFF_DIR_revb1 := $(REVB1_DIR)/handoff
HANDOFF_PARASITICS_revb1 := $(CURDIR)/build/signoff/$(DESIGN_NAME)_revb1/parasitics
HANDOFF_RULES_revb1 := $(KIT_UPDATED_RULES)
HANDOFF_ACTIVITY_revb1 :=
HANDOFF_DESIGN_revb1 := $(REVB1_DESIGN)

# The MBIST database and revisions B and B1 have a fourth mode, mbist, with
# its constraints and views
HANDOFF_MBIST_eco_mbist := yes
HANDOFF_MBIST_revb := yes
HANDOFF_MBIST_revb1 := yes

HANDOFF_LAYOUT = $(HANDOFF_LAYOUT_$(HANDOFF_DATABASE))
HANDOFF_DIR = $(HANDOFF_DIR_$(HANDOFF_DATABASE))
PARASITICS_DIR = $(HANDOFF_PARASITICS_$(HANDOFF_DATABASE))
HANDOFF_RULES = $(HANDOFF_RULES_$(HANDOFF_DATABASE))
HANDOFF_ACTIVITY = $(HANDOFF_ACTIVITY_$(HANDOFF_DATABASE))
HANDOFF_MBIST = $(HANDOFF_MBIST_$(HANDOFF_DATABASE))
HANDOFF_DESIGN = $(or $(HANDOFF_DESIGN_$(HANDOFF_DATABASE)),$(CURDIR)/design.json)

HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_STAMP = $(HANDOFF_WORK)/layout.sha256
HANDOFF_LAYOUT_FILES = $(addprefix $(HANDOFF_LAYOUT)/final.,odb def v gds)
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef)
HANDOFF_SDC = $(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME),.sdc _scan_shift.sdc _scan_capture.sdc \
                $(if $(HANDOFF_MBIST),_mbist.sdc))
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME),.gds .lef .v .pins) $(HANDOFF_SDC) $(HANDOFF_SPEF) \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib) \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_scan_shift_$(corner).lib) \
                $(if $(HANDOFF_MBIST),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_mbist_$(corner).lib)) \
                $(HANDOFF_DIR)/timing.rpt $(HANDOFF_DIR)/power.rpt

# The func views hold the test controls low, which leaves scan_out low. The
# scan_shift views hold test_mode high and time the scan ports. The mbist
# views hold test_mode high and scan_en low, so scan_out is clocked there.
HANDOFF_HELD := scan_en test_mode
HANDOFF_TIED := scan_out
HANDOFF_SCAN_HELD := test_mode
HANDOFF_SCAN_PORTS := scan_en scan_in scan_out
HANDOFF_MBIST_HELD := scan_en test_mode
HANDOFF_CHECK_ARGS = --layout $(HANDOFF_LAYOUT) --stamp $(HANDOFF_STAMP) --parasitics $(PARASITICS_DIR) \
  $(if $(HANDOFF_RULES),--rules $(HANDOFF_RULES)) --corners $(HANDOFF_CORNERS) \
  --power-corners $(HANDOFF_POWER_CORNERS) --held $(HANDOFF_HELD) --tied $(HANDOFF_TIED) \
  --scan-held $(HANDOFF_SCAN_HELD) --scan-ports $(HANDOFF_SCAN_PORTS) \
  $(if $(HANDOFF_MBIST),--mbist-held $(HANDOFF_MBIST_HELD))

.PHONY: handoff handoff-views handoff-bad-inputs $(addprefix handoff-,$(HANDOFF_DATABASES)) handoff-patterns
handoff handoff-views handoff-bad-inputs: THREADS := 4

# The views of the six databases, then the stuck-at patterns of each ECO
# database and of revisions B and B1 with their netlist simulation, the
# simulation's bad inputs, planted faults and the proofs of untestable
# faults, and the MBIST programs' simulation and bad inputs
HANDOFF_STEPS = $(addprefix handoff-,$(HANDOFF_DATABASES)) handoff-patterns atpg-sim atpg-bad-inputs \
                atpg-planted atpg-proofs eco-tp-atpg-sim eco-tp-atpg-bad-inputs eco-tp-atpg-planted \
                eco-tp-atpg-proofs eco-mbist-atpg-sim eco-mbist-atpg-bad-inputs eco-mbist-atpg-planted \
                eco-mbist-atpg-proofs eco-mbist-program-sim eco-mbist-program-bad-inputs revb-atpg-sim \
                revb-atpg-bad-inputs revb-atpg-planted revb-atpg-proofs revb-program-sim revb-program-bad-inputs \
                revb1-atpg-sim revb1-atpg-bad-inputs revb1-atpg-planted revb1-atpg-proofs revb1-program-sim \
                revb1-program-bad-inputs

handoff:
	@$(PYTHON) scripts/run_steps.py --name handoff $(HANDOFF_STEPS)

$(addprefix handoff-,$(HANDOFF_DATABASES)): handoff-%:
	@$(MAKE) --no-print-directory handoff-views HANDOFF_DATABASE=$*

# Copy a pattern file of a later database beside its views, once it is
# known to be of the database's netlist: file, database, copy, target that
# makes the file. The generators write the netlist's SHA-256 into each file.
define handoff_pattern_file
	@test -f $(1) || { echo "handoff: $(1) is missing; run make $(4)"; exit 1; }
	@digest=$$(sha256sum $(HANDOFF_LAYOUT_$(2))/final.v | cut -d' ' -f1); grep -q -m1 -F "$$digest" $(1) \
	  || { echo "handoff: $(1) was made for another netlist than $(HANDOFF_LAYOUT_$(2))/final.v; run make $(4)"; \
	       exit 1; }
	cp $(1) $(HANDOFF_DIR_$(2))/$(3)
endef

handoff-patterns: $(ATPG_PATTERNS)
	@mkdir -p $(HANDOFF_DIR_eco) $(HANDOFF_DIR_eco_tp) $(HANDOFF_DIR_eco_mbist)
	cp $< $(HANDOFF_DIR_eco)/$(DESIGN_NAME)_patterns.txt
	cp $(ATPG_DIR)/summary.json $(HANDOFF_DIR_eco)/$(DESIGN_NAME)_patterns.json
	$(call handoff_pattern_file,$(TP_DIR)/atpg/patterns.txt,eco_tp,$(DESIGN_NAME)_patterns.txt,eco-tp-atpg)
	$(call handoff_pattern_file,$(TP_DIR)/atpg/summary.json,eco_tp,$(DESIGN_NAME)_patterns.json,eco-tp-atpg)
	$(call handoff_pattern_file,$(MBL_DIR)/atpg/patterns.txt,eco_mbist,$(DESIGN_NAME)_patterns.txt,eco-mbist-atpg)
	$(call handoff_pattern_file,$(MBL_DIR)/atpg/summary.json,eco_mbist,$(DESIGN_NAME)_patterns.json,eco-mbist-atpg)
	$(call handoff_pattern_file,$(MBL_PROGRAM),eco_mbist,$(DESIGN_NAME)_mbist_program.txt,eco-mbist-program)
	@mkdir -p $(HANDOFF_DIR_revb)
	$(call handoff_pattern_file,$(REVB_PATTERNS),revb,$(DESIGN_NAME)_patterns.txt,revb-atpg)
	$(call handoff_pattern_file,$(REVB_ATPG_DIR)/summary.json,revb,$(DESIGN_NAME)_patterns.json,revb-atpg)
	$(call handoff_pattern_file,$(REVB_PROGRAM),revb,$(DESIGN_NAME)_mbist_program.txt,revb-program)
	@test -f $(REVB_DIR)/final/spares.txt -a $(REVB_DIR)/final/spares.txt -nt $(REVB_DIR)/final/final.def \
	  || { echo "handoff: $(REVB_DIR)/final/spares.txt is missing or older than the layout; run make revb-spares"; exit 1; }
	cp $(REVB_DIR)/final/spares.txt $(HANDOFF_DIR_revb)/$(DESIGN_NAME)_spares.txt
	@mkdir -p $(HANDOFF_DIR_revb1)
	$(call handoff_pattern_file,$(REVB1_DIR)/atpg/patterns.txt,revb1,$(DESIGN_NAME)_patterns.txt,revb1-atpg)
	$(call handoff_pattern_file,$(REVB1_DIR)/atpg/summary.json,revb1,$(DESIGN_NAME)_patterns.json,revb1-atpg)
	$(call handoff_pattern_file,$(REVB1_DIR)/atpg/mbist_program.txt,revb1,$(DESIGN_NAME)_mbist_program.txt,revb1-program)
	@test -f $(REVB1_DIR)/final/spares.txt -a $(REVB1_DIR)/final/spares.txt -nt $(REVB1_DIR)/final/final.def \
	  || { echo "handoff: $(REVB1_DIR)/final/spares.txt is missing or older than the layout; run make revb1-spares"; exit 1; }
	cp $(REVB1_DIR)/final/spares.txt $(HANDOFF_DIR_revb1)/$(DESIGN_NAME)_spares.txt

# The abstract must equal release 1.2's, which the chip's top holds, in all
# but the antenna figures
handoff-views: $(HANDOFF_VIEWS)
	$(PYTHON) scripts/check_handoff.py --dir $(HANDOFF_DIR) $(HANDOFF_CHECK_ARGS) --report $(HANDOFF_DIR)/checks.rpt
	$(PYTHON) scripts/compare_abstract.py $(HANDOFF_DIR)/$(DESIGN_NAME).lef --reference flow/release_1_2/$(DESIGN_NAME).lef

# Sums of the database's files, which every view is built from. The file is
# rewritten only when they change, so the views follow the content and never
# ask for a stage of the flow.
$(HANDOFF_STAMP): FORCE
	@for file in $(HANDOFF_LAYOUT_FILES); do \
	  test -f $$file || { echo "handoff: $$file is missing; the $(HANDOFF_DATABASE) database is not built"; exit 1; }; \
	done
	$(call digest,$(HANDOFF_LAYOUT_FILES),$(HANDOFF_DATABASE))

# GDS with the pins on the drawing datatype too, or the top's wires can stop
# short of them
$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(HANDOFF_STAMP) scripts/gds_pins.py
	$(PYTHON) scripts/gds_pins.py $(HANDOFF_LAYOUT)/final.gds $@

# Abstract, closed on every layer that the block routes, and open on met5 but
# for the supply straps, which are its pins
$(HANDOFF_WORK)/abstract.lef: $(HANDOFF_STAMP) flow/abstract_lef.tcl
	DB_FILE=$(HANDOFF_LAYOUT)/final.odb LEF_FILE=$@ $(LAYOUT_SHELL) flow/abstract_lef.tcl \
	  > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

$(HANDOFF_DIR)/$(DESIGN_NAME).lef: $(HANDOFF_WORK)/abstract.lef scripts/open_lef_layer.py
	$(PYTHON) scripts/open_lef_layer.py $< $@ met5

# Timing views
# One corner a session, since with several corners loaded the fast view takes
# the slow clock-to-output. They read a copy of the mode's constraints without
# set_driving_cell, which would otherwise be counted into every arc, and with
# SIGNOFF_MODE set, so that scan_en and test_mode are held low as sign-off
# holds them in func. A model cannot pass on case values that the top sets at
# its pins, so with them free the test-only paths (the reset bypass, scan_out)
# would stay in the func views.
$(HANDOFF_WORK)/timing.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	grep -q '^set_driving_cell' $<
	sed '/^set_driving_cell/d' $< > $@

# The scan_shift views take scan_en free, with the input delays that it has
# in scan_capture, so that the top can time its fall into capture and its
# rise back into shift. The scan clock is split into one clock a port,
# because the model keeps only the first port of a clock and would leave
# ref_clk without arcs. Both keep the waveform and get no latency, so the
# views hold no skew between the two pins and the top times its own.
SCAN_ENABLE_CASE := ^set_case_analysis 1 \[get_ports scan_en\]$$
SCAN_ENABLE_DELAY := ^set_input_delay .* \[get_ports scan_en\]$$
SCAN_CLOCK := ^create_clock -name scan_clk (-period \S+) \[get_ports \{clk ref_clk\}\]$$
SCAN_CLOCKS := create_clock -name scan_clk \1 [get_ports clk]\ncreate_clock -name scan_ref_clk \1 [get_ports ref_clk]

$(HANDOFF_WORK)/timing_scan_shift.sdc: $(SCAN_SHIFT_SDC) $(SCAN_CAPTURE_SDC)
	@mkdir -p $(@D)
	grep -q '^set_driving_cell' $<
	grep -qE '$(SCAN_ENABLE_CASE)' $<
	grep -qE '$(SCAN_CLOCK)' $<
	! grep -q '^set_clock_latency' $<
	test $$(grep -cE -- '$(SCAN_ENABLE_DELAY)' $(SCAN_CAPTURE_SDC)) -eq 2
	{ sed -E -e '/^set_driving_cell/d' -e '/$(SCAN_ENABLE_CASE)/d' -e 's/$(SCAN_CLOCK)/$(SCAN_CLOCKS)/' $<; \
	  printf '\n# Scan enable\n'; grep -E -- '$(SCAN_ENABLE_DELAY)' $(SCAN_CAPTURE_SDC); } > $@

# The mbist views are written as the func views are, from the mbist
# constraints, which hold test_mode high and scan_en low by case analysis
# whatever SIGNOFF_MODE says. scan_out is open in the mode and keeps the
# budget that the constraints give it.
MBIST_CASES := ^set_case_analysis 0 \[get_ports scan_en\]$$|^set_case_analysis 1 \[get_ports test_mode\]$$

$(HANDOFF_WORK)/timing_mbist.sdc: $(ECO_SDC_mbist)
	@mkdir -p $(@D)
	grep -q '^set_driving_cell' $<
	test $$(grep -cE '$(MBIST_CASES)' $<) -eq 2
	sed '/^set_driving_cell/d' $< > $@

# Write one corner's view: mode, constraints, prefix of the library and log
define timing_view
	LIB_FILES="$(KIT_DIR)/lib/sky130_fd_sc_hd__$*.lib $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib" \
	DB_FILE=$(HANDOFF_LAYOUT)/final.odb SPEF_FILE=$< SDC_FILE=$(2) SIGNOFF_MODE=$(1) \
	LIBRARY_NAME=$(DESIGN_NAME)_$(3)$* DESIGN_NAME=$(DESIGN_NAME) LIBERTY_FILE=$@ \
	  $(LAYOUT_SHELL) flow/timing_model.tcl > $(HANDOFF_WORK)/$(3)$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(3)$*.log; exit 1; }
	grep -E '^worst slack' $(HANDOFF_WORK)/$(3)$*.log
endef

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef $(HANDOFF_WORK)/timing.sdc \
                                     flow/timing_model.tcl $(HANDOFF_STAMP)
	$(call timing_view,func,$(HANDOFF_WORK)/timing.sdc,)

$(HANDOFF_DIR)/$(DESIGN_NAME)_scan_shift_%.lib: $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef \
                                                $(HANDOFF_WORK)/timing_scan_shift.sdc flow/timing_model.tcl \
                                                $(HANDOFF_STAMP)
	$(call timing_view,scan_shift,$(HANDOFF_WORK)/timing_scan_shift.sdc,scan_shift_)

$(HANDOFF_DIR)/$(DESIGN_NAME)_mbist_%.lib: $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef $(HANDOFF_WORK)/timing_mbist.sdc \
                                           flow/timing_model.tcl $(HANDOFF_STAMP)
	$(call timing_view,mbist,$(HANDOFF_WORK)/timing_mbist.sdc,mbist_)

# Parasitics
# Copied with their time, and only when they change, so that the check can
# hold them against the layout's. Sign-off writes them, so a missing or older
# file is a database that has not been signed off since it was built.
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef: $(HANDOFF_STAMP) FORCE
	@test -f $(PARASITICS_DIR)/$*.spef \
	  || { echo "handoff: $(PARASITICS_DIR)/$*.spef is missing; sign off the $(HANDOFF_DATABASE) database first"; exit 1; }
	@test $(PARASITICS_DIR)/$*.spef -nt $(HANDOFF_LAYOUT)/final.def \
	  || { echo "handoff: $(PARASITICS_DIR)/$*.spef is older than the layout; sign it off again"; exit 1; }
	@cmp -s $(PARASITICS_DIR)/$*.spef $@ || { echo "cp -p $(PARASITICS_DIR)/$*.spef $@"; cp -p $(PARASITICS_DIR)/$*.spef $@; }

# Netlist, constraints and pin order
$(HANDOFF_DIR)/$(DESIGN_NAME).v: $(HANDOFF_STAMP)
	cp $(HANDOFF_LAYOUT)/final.v $@

$(HANDOFF_SDC): $(HANDOFF_DIR)/%.sdc: flow/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_NAME).pins: $(HANDOFF_STAMP) scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py $(HANDOFF_LAYOUT)/final.def $@

# Worst setup and hold paths of each mode and corner on the same parasitics
$(HANDOFF_DIR)/timing.rpt: $(HANDOFF_SPEF) $(HANDOFF_STAMP) $(SDC_FILE) $(SCAN_SHIFT_SDC) $(SCAN_CAPTURE_SDC) \
                           scripts/worst_paths.py scripts/worst_paths.tcl scripts/layout_analysis.py
	$(PYTHON) scripts/worst_paths.py --def $(HANDOFF_LAYOUT)/final.def --spef-dir $(PARASITICS_DIR) \
	  --build-dir $(HANDOFF_WORK)/timing > $(HANDOFF_WORK)/timing.log 2>&1 || { tail -20 $(HANDOFF_WORK)/timing.log; exit 1; }
	grep -E '^worst_paths: (func|scan_shift|scan_capture) \S+ (setup|hold): worst' $(HANDOFF_WORK)/timing.log
	cp $(HANDOFF_WORK)/timing/worst_paths.rpt $@

# Workload and idle power, on simulations that a folder already holds for
# this netlist or else on the report's own
$(HANDOFF_DIR)/power.rpt: $(HANDOFF_SPEF) $(HANDOFF_STAMP) $(SDC_FILE) scripts/handoff_power.py \
                          scripts/check_idle_power.py scripts/power.tcl
	$(PYTHON) scripts/handoff_power.py --netlist $(HANDOFF_LAYOUT)/final.v --def $(HANDOFF_LAYOUT)/final.def \
	  --spef-dir $(PARASITICS_DIR) $(addprefix --activity-dir ,$(HANDOFF_ACTIVITY)) --design $(HANDOFF_DESIGN) \
	  --corners $(HANDOFF_POWER_CORNERS) --build-dir $(HANDOFF_WORK)/power --report $@ \
	  > $(HANDOFF_WORK)/power.log 2>&1 || { tail -20 $(HANDOFF_WORK)/power.log; exit 1; }
	grep -A8 '^handoff_power: power in mW' $(HANDOFF_WORK)/power.log

# The check's bad inputs, each of which it must fail, on copies of the views
handoff-bad-inputs: $(HANDOFF_VIEWS)
	$(PYTHON) scripts/handoff_bad_inputs.py --dir $(HANDOFF_DIR) $(HANDOFF_CHECK_ARGS) --build-dir $(HANDOFF_WORK)/bad
	$(PYTHON) tests/test_compare_abstract.py $(HANDOFF_DIR)/$(DESIGN_NAME).lef --build-dir $(HANDOFF_WORK)/bad_abstract

# Constraints and taps on the placed design, ahead of routing
early: $(BUILD_DIR)/global_place/global_place.def
	signoff run signoff/$(DESIGN_NAME).toml --early $<

$(BUILD_DIR)/global_place/global_place.def: $(BUILD_DIR)/global_place/global_place.odb
	DB_FILE=$< DEF_FILE=$@ $(LAYOUT_SHELL) flow/write_def.tcl

# Continuous integration: the flow through global placement, then its checks
GLOBAL_PLACE_LOGS = $(addprefix $(ORFS_LOGS)/,1_synth.log 2_1_floorplan.log 2_2_floorplan_macro.log \
                    2_3_floorplan_tapcell.log 2_4_floorplan_pdn.log 3_1_place_gp_skip_io.log \
                    3_2_place_iop.log 3_3_place_gp.log)

ci-place: $(BUILD_DIR)/global_place/checks.rpt
	$(PYTHON) scripts/check_flow.py $< $(GLOBAL_PLACE_LOGS)

$(BUILD_DIR)/global_place/checks.rpt: $(BUILD_DIR)/global_place/global_place.odb $(VIEWS) $(SDC_FILE) \
                                     flow/place_checks.tcl
	DB_FILE=$< SDC_FILE=$(SDC_FILE) LIB_FILES="$(SYNTH_LIBS)" REPORT_FILE=$@ \
	  $(LAYOUT_SHELL) flow/place_checks.tcl > $(@D)/checks.log 2>&1 || { tail -20 $(@D)/checks.log; exit 1; }
	cat $(@D)/checks.log >> $@

# Equivalence of the placed netlist, scan included, with the RTL
equiv: $(BUILD_DIR)/equiv/equivalent

$(BUILD_DIR)/equiv/netlist.v: $(BUILD_DIR)/global_place/global_place.odb flow/write_netlist.tcl
	@mkdir -p $(@D)
	DB_FILE=$< NETLIST_FILE=$@ $(LAYOUT_SHELL) flow/write_netlist.tcl

$(BUILD_DIR)/equiv/equivalent: $(BUILD_DIR)/equiv/netlist.v $(BUILD_DIR)/synth/synth.v tools/equiv.yaml
	$(call prove_equivalence,$(realpath $(BUILD_DIR))/equiv/run,$<,$(BUILD_DIR)/synth/stages)
	touch $@

# Floorplan and scan targets on the legalized placement, and the check's own
# bad case, which it must fail
floorplan-check: $(BUILD_DIR)/place/place.def
	$(PYTHON) tests/test_floorplan_check.py $<

$(BUILD_DIR)/place/place.def: $(BUILD_DIR)/place/place.odb
	DB_FILE=$< DEF_FILE=$@ $(LAYOUT_SHELL) flow/write_def.tcl

# Bench, coverage and mutants on the RTL
ci-function:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants \
	  --out build/ci/function

# RTL against the reference model on the committed cases
cases:
	$(PYTHON) tests/check_cases.py --build-dir build/cases --threads 4

# Bad inputs of the overflow and frozen-database checks, the kit-update
# script on the installed kit and its bad copies, and the spare scripts on
# small designs with and without a fix's connection list
flow-checks: $(VIEWS)
	$(test_route_overflow)
	$(PYTHON) tests/test_flow_checks.py
	$(PYTHON) tests/test_kit_update.py
	$(PYTHON) tests/test_check_spares.py --build-dir build/spares_test
	$(PYTHON) tests/test_spare_connections.py --build-dir build/spare_connections_test --layout-shell $(OPENROAD_EXE)
	$(PYTHON) tests/test_splice_routes.py

# Every landing: each step runs even after a failure, and the last line counts them.
# The last steps rebuild the frozen database, overflow check included, and the
# ECO database from it, compare both with their checksums and hold the frozen
# database's pins and outline to release 1.2's. The test points' testbench
# and RTL proof need no layout; the test-point stage then runs on the
# rebuilt ECO database, with its changed shares, and must equal release 1.4's.
# The memory self-test's RTL proof and fault testbench need no layout; its
# stage then runs on the rebuilt test-point database, with its checks, and
# must equal release 1.5's. Revision B runs through global placement and
# scan stitching, with its placement, floorplan and scan checks, the early
# sign-off of its DEF and the proof of its placed netlist; its routing and
# sign-off are in make signoff. Revision B1's bench runs on its patched RTL,
# with its bad inputs.
CI_STEPS = ci-function cases atpg-checks ci-place floorplan-check early equiv flow-checks frozen-check \
           eco-frozen-check pins-frozen signoff-pins-bad-inputs eco-tp-bench eco-tp-equiv-rtl eco-tp-layout \
           eco-tp-check eco-tp-frozen-check eco-mbist-equiv-rtl eco-mbist-faults eco-mbist-layout eco-mbist-check \
           eco-mbist-frozen-check eco-mbist-observe-check revb-ci-place revb-floorplan-check revb-early \
           revb-equiv-place revb1-bench revb1-bench-bad revb1-unknowns-bad

ci:
	@$(PYTHON) scripts/run_steps.py --name ci $(CI_STEPS)

# A layout picture, drawn from a final DEF with the rails and straps hidden,
# then shrunk: layout folder, picture
define layout_picture
	TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef SC_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	ADDITIONAL_LEFS=$(VIEWS_DIR)/$(SRAM).lef DEF_FILE=$(1)/final.def \
	IMAGE_FILE=$(1)/layout.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/save_image.tcl \
	  > $(1)/picture.log 2>&1 || { tail -20 $(1)/picture.log; exit 1; }
	convert $(1)/layout.png -resize 360x -colors 64 $(2)
endef

# The README's layout picture
picture: $(BUILD_DIR)/final/final.gds
	$(call layout_picture,$(BUILD_DIR)/final,doc/layout.png)

clean:
	rm -rf $(BUILD_DIR)

FORCE:
