# Cell scheduler layout settings

export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = cell_scheduler
export DESIGN_NICKNAME = cell_scheduler
export PLATFORM = sky130hd

BUILD_DIR ?= $(PROJECT_DIR)/build/$(DESIGN_NAME)
VIEWS_DIR = $(BUILD_DIR)/views
export NUM_CORES = 8

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/synth.v
export SDC_FILE = $(FLOW_DIR)/cell_scheduler.sdc

# The clock tree hook reads the constraints again, after the flow has dropped
# SDC_FILE from its environment.
export SCHEDULER_SDC = $(SDC_FILE)

# Corners
# The SRAM has a typical view only, which stands in at both corners. The flow
# reads run-time copies of its Liberty without the 0.04 ns slew limit and of
# its LEF with antenna gate areas.
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEWS_DIR)/$(SRAM).lib
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(VIEWS_DIR)/$(SRAM).lib
export ADDITIONAL_LIBS = $(VIEWS_DIR)/$(SRAM).lib
export ADDITIONAL_LEFS = $(VIEWS_DIR)/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds

# Routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Floorplan
# The outline and the macro, pin and strip geometry are generated from the
# synthesized cell area by floorplan.py.
-include $(FLOW_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/io_place.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACE_HALO = 10 10
export TIE_SEPARATION = 5

# Placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/tie_padding.tcl

# Clock tree
# Timing is repaired in the hook after the tree, once the port budgets count
# from the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# The kit update took 0.65 ns of setup at ss from release 1.2's layout, and
# the ECO must keep 0.45 ns, so setup is repaired to the sum.
export SETUP_SLACK_MARGIN = 1.10
export HOLD_SLACK_MARGIN = 0.15

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# Reports
export SKIP_REPORT_METRICS = 1
