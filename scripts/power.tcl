# Power of simulated runs

source [file join [file dirname [info script]] read_layout.tcl]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_parasitic_annotation

# Clock gates, and the buffers, inverters and other cells that they clock
set gates [get_cells -filter "is_clock_gate == 1" *]
set trees {}
set sinks {}
set seen {}
set outputs [get_pins -of_objects $gates -filter "direction == output"]
while {[llength $outputs]} {
  set pin [lindex $outputs end]
  set outputs [lrange $outputs 0 end-1]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      lappend trees $cell
      lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
    } elseif {![[[sta::sta_to_db_inst $cell] getMaster] isBlock] && ![regexp {__diode_\d+$} [get_property $cell ref_name]]} {
      lappend sinks $cell
    }
  }
}
puts "power: [llength $gates] clock gates, [llength $trees] tree cells and [llength $sinks] cells clocked below them"

proc group_power {cells} {
  set sums {0.0 0.0 0.0 0.0}
  foreach cell $cells {
    set sums [lmap sum $sums part [sta::instance_power $cell [sta::cmd_scene]] {expr {$sum + $part}}]
  }
  return $sums
}

# One report for each activity file, in the order given
foreach {name scope saif} $::env(ACTIVITY) {
  puts "power: run $name"
  read_saif -scope $scope $saif
  report_activity_annotation
  report_power -digits 5
  foreach {group cells} [list gates $gates trees $trees sinks $sinks] {
    puts [format "power: %-9s %5d %.5e %.5e %.5e %.5e" $group [llength $cells] {*}[group_power $cells]]
  }
  puts "power: end of run $name"
}
