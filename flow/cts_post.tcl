# Timing repair after the clock tree

# Read the constraints again, so that the port budgets count from the mean
# arrival of the built tree at the registers
set ::clock_tree_built 1
log_cmd source $::env(SCHEDULER_SDC)
log_cmd estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the repair buffers
source $::env(FLOW_DIR)/tie_padding.tcl
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
check_placement -verbose
log_cmd estimate_parasitics -placement

# Report
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
