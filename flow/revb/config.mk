# Revision B layout settings

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# Kit update
# The updated kit bars its cells from every step that picks a cell, and its
# wire capacitances stand in for the platform's wherever the flow estimates
# parasitics.
KIT_UPDATE_DIR = $(PROJECT_DIR)/build/kit_update
REVB_BANNED_CELLS = $(KIT_UPDATE_DIR)/banned_cells.txt
$(if $(wildcard $(REVB_BANNED_CELLS)),,$(error $(REVB_BANNED_CELLS) is missing; run make kit-update first))
export DONT_USE_CELLS = $(shell sed -n 's/^\(sky130_[a-z0-9_]*\).*/\1/p' $(REVB_BANNED_CELLS))
export LAYER_PARASITICS_FILE = $(KIT_UPDATE_DIR)/setRC.tcl
export BANNED_CELLS = $(REVB_BANNED_CELLS)

# Floorplan
# The frozen outline, pins and SRAM places, with the parameter SRAMs mirrored
# and the spare cells placed before global placement
export FLOORPLAN_GEOMETRY = $(FLOW_DIR)/revb/floorplan.tcl

# Spare cells
# Scan stitching, its removal of unloaded cells, the scan_en tree and the
# repairs leave these alone.
export SPARE_PATTERN = spare_*

# Corners
# The clock tree hook judges leaf slew at tt, so the typical corner is read
# beside the two that the repairs aim at.
export CORNERS = slow typical fast
export TYPICAL_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(VIEWS_DIR)/$(SRAM).lib

# Clock tree
# Every trial keeps the flow's leaf bounds, and a tree counts only with its
# worst leaf slew at tt within the aim and its insertion under the limit.
export CLOCK_SLEW_AIM = 0.135
export CLOCK_INSERTION_LIMIT = 3.3

# Leaves of at most 30 sinks within 80 um, where the frozen flow's 40 sinks
# left 137 ps at tt on a leaf of the decoder's tree
export CTS_ARGS = -sink_clustering_size 30 -sink_clustering_max_diameter 80 -distance_between_buffers 600 \
  -buf_list {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_8}

# Registers that only the scan chains read
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/keep_registers.tcl
export KEEP_REGISTERS = *u_test_points.observe*
