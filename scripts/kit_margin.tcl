# Timing margin of the final layout

# Port budgets count from the built tree, as in sign-off
set ::clock_tree_built 1
source [file join [file dirname [info script]] clock_trees.tcl]

# Clock of each tree, from its first sink
foreach {tree net} $trees {
  set sink [lindex [sinks_below $net] 0]
  if {$sink eq ""} {
    continue
  }
  foreach clock [get_property [get_pins $sink] clocks] {
    puts "kit_margin: tree $tree clock [get_name $clock]"
  }
}

# Worst setup and hold paths
foreach {check delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts "kit_margin: no $check path"
    continue
  }
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts [format "kit_margin: %s worst slack %.4f ns from %s to %s" $check [worst_slack -$delay] $from $to]
}
report_checks -path_delay max -format end
report_checks -path_delay min -format end
