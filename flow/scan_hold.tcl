# Hold repair in scan_shift

# Libraries of both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(DB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Shift constraints on the built tree
# In scan_shift the scan clock drives both trees, so the paths from the
# reference registers into the core registers are timed as one clock. The
# func constraints leave them to the crossing, and only this step repairs
# their hold.
set ::clock_tree_built 1
read_sdc $::env(SCAN_SHIFT_SDC)
estimate_parasitics -placement
puts "scan_hold: worst hold before repair"
report_worst_slack -min
report_checks -path_delay min -group_path_count 3

# Repair hold to the margin of the func repair
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize the hold buffers
source $::env(FLOW_DIR)/tie_padding.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "scan_hold: worst slack after repair"
report_worst_slack -min
report_worst_slack -max

write_db $::env(DB_FILE)
