# Revision B1
# The XOFF filter made in metal alone on revision B's routed layout: the
# spare connections of one list, the changed nets routed with every other
# net held, and their wiring spliced into the patched DEF. No cell is added,
# removed, moved or resized.

REVB1_DIR := $(CURDIR)/build/$(DESIGN_NAME)_revb1
REVB1_CONNECTIONS := flow/revb1/connections.tsv
REVB1_START := $(REVB_DIR)/final
REVB_VIEWS_LEF = $(REVB_DIR)/views/$(SRAM).lef
REVB1_THREADS := 4
REVB1_RESULTS := $(REVB1_DIR)/orfs/results/sky130hd/$(DESIGN_NAME)/revb1
REVB1_LOGS := $(REVB1_DIR)/orfs/logs/sky130hd/$(DESIGN_NAME)/revb1
REVB1_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) \
             WORK_HOME=$(REVB1_DIR)/orfs BUILD_DIR=$(BUILD_DIR) FLOW_VARIANT=revb1 NUM_CORES=$(REVB1_THREADS)

# The changed nets route on met1 to met3, so that met4, via3, via4 and met5
# stay as revision B has them
REVB1_BOTTOM_LAYER := met1
REVB1_TOP_LAYER := met3
REVB1_HELD_LAYERS := met4 via3 via4 met5

# Revision B's routed layout, which the fix starts from, must be the
# released one
REVB1_FIX_DEPS := $(if $(REVB1_UNCHECKED_START),,revb-frozen-check)

REVB1_TARGETS := revb1-fix revb1-route revb1-final
.PHONY: $(REVB1_TARGETS)
$(REVB1_TARGETS): THREADS := $(REVB1_THREADS)

# Fix
# Each listed pin moved to its net, and the changed nets unrouted
revb1-fix: $(REVB1_DIR)/fix/fix.def

$(REVB1_DIR)/fix/inputs.sha256: $(REVB1_FIX_DEPS) FORCE
	$(call digest,$(REVB1_START)/final.odb $(REVB1_CONNECTIONS) flow/revb1/fix.tcl)

$(REVB1_DIR)/fix/fix.def: $(REVB1_DIR)/fix/inputs.sha256
	START_DB=$(REVB1_START)/final.odb CONNECTIONS=$(REVB1_CONNECTIONS) CHANGED_NETS=$(@D)/changed.txt \
	OUT_DB=$(@D)/fix.odb OUT_DEF=$@.new $(LAYOUT_SHELL) flow/revb1/fix.tcl > $(@D)/fix.log 2>&1 \
	  || { tail -20 $(@D)/fix.log; exit 1; }
	grep '^fix: .* instances held' $(@D)/fix.log
	mv $@.new $@

# Held-mask routing
# A session from the patched DEF in which every other net is special wiring
revb1-route: $(REVB1_DIR)/route/routed.def

$(REVB1_DIR)/route/inputs.sha256: $(REVB1_DIR)/fix/fix.def FORCE
	$(call digest,$< flow/revb1/route.tcl $(REVB_VIEWS_LEF),$(REVB1_BOTTOM_LAYER) $(REVB1_TOP_LAYER))

$(REVB1_DIR)/route/routed.def: $(REVB1_DIR)/route/inputs.sha256
	@start=$$(date +%s); \
	TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef SC_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	ADDITIONAL_LEFS=$(REVB_VIEWS_LEF) FIX_DEF=$(REVB1_DIR)/fix/fix.def CHANGED_NETS=$(REVB1_DIR)/fix/changed.txt \
	FIX_BOTTOM_LAYER=$(REVB1_BOTTOM_LAYER) FIX_TOP_LAYER=$(REVB1_TOP_LAYER) WORK_DIR=$(@D) OUT_DEF=$@.new \
	  $(LAYOUT_SHELL) flow/revb1/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }; \
	echo "revb1: the held-mask session took $$(( $$(date +%s) - start )) s" | tee $(@D)/time.txt
	grep -E '^route: |Number of violations|Inserted' $(@D)/route.log
	@grep -q '^route: 0 antenna violations' $(@D)/route.log || { echo "revb1: antenna violations left"; exit 1; }
	@test -z "$$(grep -l 'violation' $(@D)/route_drc.rpt 2>/dev/null)" || { echo "revb1: routing violations left"; exit 1; }
	mv $@.new $@

# Final database
# The routes spliced into the patched DEF, the database read from it, and
# the GDS merged as the flow's final stage merges it. An unchanged DEF keeps
# its time, so that sign-off's parasitics stay newer than the layout. The
# netlist is written from the fix's database, in revision B's order, and must
# hold the same lines as the final database's.
revb1-final: $(REVB1_DIR)/final/final.gds

$(REVB1_DIR)/final/inputs.sha256: $(REVB1_DIR)/route/routed.def FORCE
	$(call digest,$(REVB1_DIR)/fix/fix.def $< $(REVB1_START)/final.def scripts/splice_routes.py \
	  flow/revb1/database.tcl flow/write_netlist.tcl,$(REVB1_HELD_LAYERS))

$(REVB1_DIR)/final/final.gds: $(REVB1_DIR)/final/inputs.sha256
	rm -f $@ $(@D)/final.odb $(@D)/final.v
	$(PYTHON) scripts/splice_routes.py --start $(REVB1_START)/final.def --patched $(REVB1_DIR)/fix/fix.def \
	  --routed $(REVB1_DIR)/route/routed.def --changed $(REVB1_DIR)/fix/changed.txt \
	  --held-layers $(REVB1_HELD_LAYERS) --output $(@D)/final.def.new --report $(@D)/splice.rpt
	@if cmp -s $(@D)/final.def.new $(@D)/final.def; then \
	  rm $(@D)/final.def.new; echo "revb1: the spliced DEF is unchanged, and keeps its time"; \
	else mv $(@D)/final.def.new $(@D)/final.def; fi
	LEF_FILES="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(REVB_VIEWS_LEF)" \
	DEF_FILE=$(@D)/final.def DB_FILE=$(@D)/final.odb $(LAYOUT_SHELL) flow/revb1/database.tcl > $(@D)/database.log 2>&1 \
	  || { tail -20 $(@D)/database.log; exit 1; }
	grep '^database:' $(@D)/database.log
	DB_FILE=$(REVB1_DIR)/fix/fix.odb NETLIST_FILE=$(@D)/final.v $(LAYOUT_SHELL) flow/write_netlist.tcl \
	  > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
	DB_FILE=$(@D)/final.odb NETLIST_FILE=$(@D)/database.v $(LAYOUT_SHELL) flow/write_netlist.tcl \
	  > $(@D)/database_netlist.log 2>&1 || { tail -20 $(@D)/database_netlist.log; exit 1; }
	@grep -v '^//' $(@D)/final.v | sort > $(@D)/final.sorted; grep -v '^//' $(@D)/database.v | sort > $(@D)/database.sorted; \
	cmp -s $(@D)/final.sorted $(@D)/database.sorted || { echo "revb1: the final database's netlist differs from the fix's"; exit 1; }
	@echo "revb1: the final database's netlist has the fix's connections"
	@mkdir -p $(REVB1_RESULTS) $(REVB1_LOGS)
	cp $(@D)/final.def $(REVB1_RESULTS)/6_final.def
	$(REVB1_FLOW) do-gds > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	cp $(REVB1_RESULTS)/6_final.gds $@

# Timing and clocks
# The four modes at the three corners on the updated rules, as revision B is
# judged
$(eval $(call revb_layout_checks,revb1,$(REVB1_DIR),--spare-connections $(REVB1_CONNECTIONS)))

# Register pin timing
# Arrival, slew and slacks at every register's clock and data pins, at ff in
# the three modes that time hold, at tt for clock-pin slew and at ss for
# insertion: layout folder with final.odb and its parasitics, output folder
REVB1_TIMING_VIEWS := func=ss_100C_1v60 func=tt_025C_1v80 func=ff_n40C_1v95 scan_shift=ff_n40C_1v95 \
                      scan_capture=ff_n40C_1v95

define register_timing
	@mkdir -p $(2)
	@for view in $(REVB1_TIMING_VIEWS); do \
	  mode=$${view%%=*}; corner=$${view#*=}; \
	  sdc=$$(printf '%s\n' $(foreach mode,$(REVB_MODES),$(mode)=$(ECO_SDC_$(mode))) | sed -n "s/^$$mode=//p"); \
	  LIB_FILES="$(KIT_DIR)/lib/sky130_fd_sc_hd__$$corner.lib $(VIEWS_DIR)/$(SRAM).lib" DB_FILE=$(1)/final.odb \
	  SPEF_FILE=$(1)/$$corner.spef SDC_FILE=$$sdc SIGNOFF_MODE=$$mode CORNER=$$corner \
	  OUT_FILE=$(2)/$${mode}_$$corner.tsv $(OPENROAD_EXE) -exit -no_init -no_splash -threads 2 \
	    flow/revb1/register_timing.tcl > $(2)/$${mode}_$$corner.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h '^register_timing:' $(2)/*.log; test $$status -eq 0
endef

# Choice of leaves
# Each new flop's clock leaf and scan_en leaf, chosen together by the hold
# slack that revision B's timing predicts for them at ff in both scan modes,
# must be the nearest pair that meets the margin with no met4 or via3 wiring
.PHONY: revb1-leaf-choice
revb1-leaf-choice: $(REVB1_DIR)/choice/timing.done
	$(PYTHON) scripts/fix_leaves.py choose --connections $(REVB1_CONNECTIONS) --def $(REVB1_START)/final.def \
	  --timing scan_capture=$(<D)/scan_capture_ff_n40C_1v95.tsv --timing scan_shift=$(<D)/scan_shift_ff_n40C_1v95.tsv

$(REVB1_DIR)/choice/inputs.sha256: $(REVB1_FIX_DEPS) FORCE
	$(call digest,$(REVB1_START)/final.odb $(addprefix $(REVB1_START)/,$(addsuffix .spef,$(ECO_CORNERS))) \
	  $(REVB_SDC_FILES) flow/revb1/register_timing.tcl,$(REVB1_TIMING_VIEWS))

$(REVB1_DIR)/choice/timing.done: $(REVB1_DIR)/choice/inputs.sha256
	$(call register_timing,$(REVB1_START),$(@D))
	touch $@

# The choice's bad inputs: lane 0's clock moved to a farther leaf, and lane
# 1's scan_en to a nearby leaf with met4 wiring, each of which it must
# refuse for its own reason
REVB1_CHOICE_BAD := farther:s/clknet_leaf_100_clk_spine_lane0_2_net/clknet_leaf_97_clk_spine_lane0_2_net/:nearer \
                    met4:s/scan_en_tree_0_180_net/net9948/:met4

.PHONY: revb1-leaf-choice-bad
revb1-leaf-choice-bad: $(REVB1_DIR)/choice/timing.done
	@mkdir -p $(REVB1_DIR)/choice/bad
	@for entry in $(REVB1_CHOICE_BAD); do \
	  copy=$${entry%%:*}; rest=$${entry#*:}; edit=$${rest%:*}; says=$${rest##*:}; \
	  sed "$$edit" $(REVB1_CONNECTIONS) > $(REVB1_DIR)/choice/bad/$$copy.tsv; \
	  cmp -s $(REVB1_CONNECTIONS) $(REVB1_DIR)/choice/bad/$$copy.tsv && { echo "revb1: the $$copy copy is unchanged"; exit 1; }; \
	  if $(PYTHON) scripts/fix_leaves.py choose --connections $(REVB1_DIR)/choice/bad/$$copy.tsv \
	       --def $(REVB1_START)/final.def --timing scan_capture=$(<D)/scan_capture_ff_n40C_1v95.tsv \
	       --timing scan_shift=$(<D)/scan_shift_ff_n40C_1v95.tsv > $(REVB1_DIR)/choice/bad/$$copy.log 2>&1; then \
	    echo "revb1: the leaf choice passed the $$copy copy"; exit 1; fi; \
	  grep 'FAIL spare' $(REVB1_DIR)/choice/bad/$$copy.log; \
	  grep -q "FAIL spare.*$$says" $(REVB1_DIR)/choice/bad/$$copy.log \
	    || { echo "revb1: the $$copy copy failed for another reason than '$$says'"; exit 1; }; \
	done

# Re-routed leaves
# Hold, arrival and clock-pin slew at every sink of every clock and scan_en
# leaf that the fix routes again, before and after, with the new flops' own
# pins; no tree's latest register may come later than in revision B
.PHONY: revb1-leaves
revb1-leaves: $(REVB1_DIR)/final/registers/timing.done $(REVB1_DIR)/choice/timing.done
	$(PYTHON) scripts/fix_leaves.py report --connections $(REVB1_CONNECTIONS) --start-def $(REVB1_START)/final.def \
	  --final-def $(REVB1_DIR)/final/final.def \
	  $(foreach view,$(REVB1_TIMING_VIEWS),--start-timing $(subst =,_,$(view))=$(REVB1_DIR)/choice/$(subst =,_,$(view)).tsv \
	    --final-timing $(subst =,_,$(view))=$(REVB1_DIR)/final/registers/$(subst =,_,$(view)).tsv) \
	  --output $(REVB1_DIR)/final/leaves.tsv

$(REVB1_DIR)/final/registers/timing.done: $(REVB1_DIR)/final/timing.rpt flow/revb1/register_timing.tcl
	$(call register_timing,$(REVB1_DIR)/final,$(@D))
	touch $@

# Synthesis
# Revision B1's patched RTL synthesized as revision B's is, which sign-off
# compares with the fixed layout as the resynthesized RTL after a change of
# function. The layout takes nothing from it.
REVB1_RTL_FILES = $(call tp_design_files,$(REVB1_DESIGN))

.PHONY: revb1-synth
revb1-synth: $(REVB1_DESIGN) $(REVB_PREREQS)
	@$(MAKE) --no-print-directory -f $(CURDIR)/Makefile synth REVISION_B=1 BUILD_DIR=$(REVB1_DIR) CONFIG=$(REVB_CONFIG) \
	  THREADS=$(REVB1_THREADS) NUM_CORES=$(REVB1_THREADS) RTL_FILES="$(REVB1_RTL_FILES)"

# Spare cells
# The used spares held to the connection list and every other spare to its
# ties with no reader, and the hand-off list with the used spares marked; the
# check's bad inputs include copies that use a spare the list lacks
.PHONY: revb1-spares revb1-spares-bad-inputs revb1-barred revb1-observe-check
revb1-spares: revb1-final
	$(PYTHON) scripts/check_spares.py --list $(REVB_DIR)/floorplan/spares.tsv --def $(REVB1_DIR)/final/final.def \
	  --netlist $(REVB1_DIR)/final/final.v --lef $(REVB_CELL_LEF) --spare-connections $(REVB1_CONNECTIONS) \
	  --report $(REVB1_DIR)/final/spares.rpt --write-list $(REVB1_DIR)/final/spares.txt

revb1-spares-bad-inputs: revb1-spares
	$(PYTHON) tests/test_check_spares.py --build-dir $(REVB1_DIR)/spares_bad --lef $(REVB_CELL_LEF)

# No instance of a cell that the kit update bars, as in revision B
revb1-barred: revb1-final
	@barred=$$(sed -n 's/^\(sky130_[a-z0-9_]*\).*/\1/p' $(KIT_BANNED_CELLS) | paste -sd'|'); \
	test -n "$$barred" || { echo "revb1: no barred cells read from $(KIT_BANNED_CELLS)"; exit 1; }; \
	count=$$(grep -cE "^ *($$barred) " $(REVB1_DIR)/final/final.v); \
	echo "revb1: $$count instances of barred cells in $(REVB1_DIR)/final/final.v"; test $$count -eq 0

revb1-observe-check: revb1-final
	$(PYTHON) tests/test_check_observe_loads.py --netlist $(REVB1_DIR)/final/final.v --lef $(VIEWS_DIR)/$(SRAM).lef \
	  --expect $(TP_OBSERVE_REGISTERS) --build-dir $(REVB1_DIR)/observe_check

# The fix's own global routing must end without overflow
.PHONY: revb1-overflow-fix
revb1-overflow-fix: revb1-route
	$(PYTHON) tools/check_route_log.py $(REVB1_DIR)/route/route.log

# Checks of the fixed layout, each run even after a failure, with misses
# listed in signoff/pending under DESIGN_revb1/checks/STEP
REVB1_CHECKS := revb1-leaf-choice revb1-leaf-choice-bad revb1-overflow-fix revb1-timing revb1-clocks revb1-slew \
                revb1-leaves revb1-spares revb1-spares-bad-inputs revb1-barred revb1-observe-check revb1-equiv \
                revb1-equiv-bad revb1-unknowns-bad

.PHONY: revb1-checks
revb1-checks:
	@$(PYTHON) scripts/run_steps.py --name revb1 --pending signoff/pending --prefix $(DESIGN_NAME)_revb1/checks \
	  $(REVB1_CHECKS)

# Sign-off of revision B1: the fix and its checks, the resynthesized RTL, the
# patterns and the MBIST program that the planted faults run, the sign-off
# command and the project's scripts, each run whatever the others give
.PHONY: revb1-signoff revb1-signoff-scripts
revb1-signoff:
	@status=0; \
	$(MAKE) --no-print-directory revb1-final revb1-synth revb1-rtl || status=1; \
	$(MAKE) --no-print-directory revb1-checks || status=1; \
	$(MAKE) --no-print-directory revb1-atpg revb1-program || status=1; \
	signoff run signoff/$(DESIGN_NAME)_revb1.toml -j $(REVB_SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory revb1-signoff-scripts || status=1; \
	exit $$status

# The project's scripts on revision B1, with its sign-off's parasitics and
# its spares in use as ordinary cells. Its congestion is revision B's, and
# the fix's own global routing is judged above.
revb1-signoff-scripts:
	@$(MAKE) --no-print-directory signoff-scripts SCRIPT_STEPS="$(filter-out signoff-congestion,$(ECO_SCRIPT_STEPS))" \
	  SCRIPTS_KEY=$(DESIGN_NAME)_revb1/scripts SCRIPTS_LAYOUT=$(REVB1_DIR)/final \
	  SCRIPTS_DIR=$(REVB1_DIR)/signoff_scripts SCRIPTS_SIGNOFF=build/signoff/$(DESIGN_NAME)_revb1 \
	  RC_RULES_DIR=$(KIT_UPDATED_RULES) OUTLINE_NETLIST=$(REVB1_DIR)/synth/synth.v SCAN_SPARES='spare_*' \
	  SPARE_CONNECTIONS=$(REVB1_CONNECTIONS) SCRIPTS_DESIGN=$(REVB1_DESIGN)

# Pictures
# The fix's wires over revision B's layout for the run record, each drawn in
# a session of its own over the same area and resolution: revision B's
# layout greyed, the grant stages' XOFF nets in yellow and the re-routed
# clock, scan_en and tie nets in cyan. The wires are widened by a pixel,
# since most of them are narrower than one.
REVB1_PICTURE_DIR := $(REVB1_DIR)/pictures
REVB1_PICTURE_AREA := 1250 300 1700 1950
REVB1_PICTURE_RESOLUTION := 0.5

define fix_picture
	TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef SC_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	ADDITIONAL_LEFS=$(REVB_VIEWS_LEF) DEF_FILE=$(1) $(if $(3),NET_FILE=$(3)) IMAGE_FILE=$(REVB1_PICTURE_DIR)/$(2).png \
	PICTURE_AREA="$(REVB1_PICTURE_AREA)" PICTURE_RESOLUTION=$(REVB1_PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads 2 flow/fix_picture.tcl > $(REVB1_PICTURE_DIR)/$(2).log 2>&1 \
	  || { tail -20 $(REVB1_PICTURE_DIR)/$(2).log; exit 1; }
	@grep '^fix_picture:' $(REVB1_PICTURE_DIR)/$(2).log
endef

.PHONY: revb1-pictures
revb1-pictures: revb1-final
	@mkdir -p $(REVB1_PICTURE_DIR)
	grep 'grant_stage' $(REVB1_DIR)/fix/changed.txt > $(REVB1_PICTURE_DIR)/xoff_nets.txt
	grep -v 'grant_stage' $(REVB1_DIR)/fix/changed.txt > $(REVB1_PICTURE_DIR)/leaf_nets.txt
	$(call fix_picture,$(REVB1_START)/final.def,layout)
	$(call fix_picture,$(REVB1_DIR)/final/final.def,xoff,$(REVB1_PICTURE_DIR)/xoff_nets.txt)
	$(call fix_picture,$(REVB1_DIR)/final/final.def,leaves,$(REVB1_PICTURE_DIR)/leaf_nets.txt)
	@cd $(REVB1_PICTURE_DIR) && for wires in xoff leaves; do \
	  convert $$wires.png -alpha off -colorspace Gray -threshold 0 -morphology Dilate Square:1 $${wires}_mask.png; \
	done
	cd $(REVB1_PICTURE_DIR) && size=$$(identify -format '%wx%h' layout.png) && \
	convert layout.png -alpha off -colorspace Gray -evaluate multiply 0.5 -colorspace sRGB -type TrueColor \
	  \( -size $$size xc:'#00e5ff' \) leaves_mask.png -composite \( -size $$size xc:'#ffe000' \) xoff_mask.png -composite \
	  -resize 50% -colors 48 -set comment 'Drawn by make revb1-pictures' -define png:exclude-chunks=date,time \
	  $(CURDIR)/runs/layout_revb1_1_7.png
	@echo "revb1: wrote runs/layout_revb1_1_7.png, $$(stat -c %s runs/layout_revb1_1_7.png) bytes"
