# Kit update

KIT_UPDATE_DIR := $(CURDIR)/build/kit_update
KIT_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
KIT_RULES := $(foreach corner,min nom max,$(KIT_RULES_DIR)/rules.openrcx.sky130A.$(corner).calibre)
KIT_LIBERTY := $(KIT_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
KIT_CHECK_LIBERTY := $(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(KIT_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
KIT_TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef

# What the ECO reads
KIT_DONT_USE := $(KIT_UPDATE_DIR)/dont_use.txt
KIT_BANNED_CELLS := $(KIT_UPDATE_DIR)/banned_cells.txt
KIT_SET_RC := $(KIT_UPDATE_DIR)/setRC.tcl
KIT_UPDATED_RULES := $(KIT_UPDATE_DIR)/rules

.PHONY: kit-update kit-margin

kit-update: $(KIT_UPDATE_DIR)/kit_update.rpt

$(KIT_UPDATE_DIR)/inputs.sha256: FORCE
	$(call digest,scripts/kit_update.py $(KIT_LIBERTY) $(KIT_CHECK_LIBERTY) $(PLATFORM_DIR)/setRC.tcl \
	  $(KIT_TECH_LEF) $(KIT_RULES),$(DONT_USE_CELLS))

$(KIT_UPDATE_DIR)/kit_update.rpt: $(KIT_UPDATE_DIR)/inputs.sha256
	$(PYTHON) scripts/kit_update.py --liberty $(KIT_LIBERTY) --check-liberty $(KIT_CHECK_LIBERTY) \
	  --set-rc $(PLATFORM_DIR)/setRC.tcl --tech-lef $(KIT_TECH_LEF) --rules $(KIT_RULES) \
	  --dont-use $(DONT_USE_CELLS) --out $(@D)

# Margin
# The frozen layout timed with the kit's rules beside the ECO count stage's
# timing under the updated rules. Both sides are timed in the layout shell on
# the count stage's database, because OpenROAD's own timer gives slack about
# 2 ps away from the count report on the same parasitics.
KIT_MARGIN_DIR := $(KIT_UPDATE_DIR)/margin

# Leave out scan_capture, whose ref_clk pin carries the top's 0.5 ns pin skew
# as source latency. Its latest arrival is then no longer the tree's own
# insertion, and its slack is in the count report.
KIT_MARGIN_MODES := func scan_shift

kit-margin: kit-update eco-count
	$(PYTHON) scripts/kit_margin.py --def $(FROZEN_DEF) --count-dir $(ECO_DIR)/count --rules-dir $(KIT_UPDATED_RULES) \
	  --corners $(ECO_CORNERS) $(foreach mode,$(KIT_MARGIN_MODES),--mode $(mode)=$(ECO_SDC_$(mode))) \
	  --setup-aim $(ECO_SETUP_AIM) --layout-shell $(OPENROAD_EXE) --build-dir $(KIT_MARGIN_DIR) --judge
	$(PYTHON) tests/test_kit_margin.py --def $(FROZEN_DEF) --count-dir $(ECO_DIR)/count \
	  --rules-dir $(KIT_UPDATED_RULES) --kit-spef-dir $(KIT_MARGIN_DIR)/kit --layout-shell $(OPENROAD_EXE) \
	  --build-dir $(KIT_UPDATE_DIR)/margin_test
