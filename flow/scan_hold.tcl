# Hold repair in the test modes

# Libraries of every corner
define_corners slow typical fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty -corner typical $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(DB_FILE)

# Revision B estimates wires with the updated kit's capacitances
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_dont_use $::env(DONT_USE_CELLS)

# Test mode constraints on the built tree
# In scan_shift the scan clock drives both trees, so the paths from the
# reference registers into the core registers are timed as one clock. In
# scan_capture the ref_clk pin may arrive up to 0.5 ns from the clk pin
# either way, which only the paths between the two trees see: the reference
# toggle into its synchronizer and scan_in[0] into the first reference reset
# flop. The func constraints leave both to the crossing, and only this step
# repairs their hold.
set mode $::env(SCAN_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
estimate_parasitics -placement
puts "scan_hold: $mode worst hold before repair"
report_worst_slack -min
report_checks -path_delay min -group_path_count 3

# Repair hold to the margin of the func repair
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Revision B holds the cells that this repair added or resized, which the
# func repair after global routing would otherwise size up for setup: it
# took a delay cell on scan_en to a buf_6 and left capture hold 0.16 ns
# short at ff on the routed layout.
if {[info exists ::env(KEEP_SCAN_HOLD)]} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "scan_hold: $mode held $held cells of the repair"
}

# Legalize the hold buffers
source $::env(FLOW_DIR)/tie_padding.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "scan_hold: $mode worst slack after repair"
foreach corner {slow typical fast} {
  puts [format "scan_hold: %-12s %-8s setup %7.3f ns  hold %7.3f ns" $mode $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

write_db $::env(DB_FILE)
