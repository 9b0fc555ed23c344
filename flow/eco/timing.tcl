# ECO timing at one mode and corner

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
read_spef $::env(SPEF_FILE)

# Read the constraints as sign-off does
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Report the worst paths
report_checks -path_delay max -group_path_count 3 -digits 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -digits 3 -format full_clock_expanded
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Judge the targets
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
set fanouts [sta::max_fanout_violation_count]
set missed {}
if {$setup < $::env(SETUP_AIM)} {
  lappend missed "setup under $::env(SETUP_AIM) ns"
}
if {$hold < 0} {
  lappend missed "hold"
}
if {$slews + $loads + $fanouts} {
  lappend missed "limits"
}
puts [format "eco_timing: %-10s %-12s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns  slew %d  cap %d  fanout %d  %s" \
  $::env(SIGNOFF_MODE) $::env(CORNER) $setup [sta::total_negative_slack -max] $hold $slews $loads $fanouts \
  [expr {[llength $missed] ? "missed: [join $missed {, }]" : "met"}]]
