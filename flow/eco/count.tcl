# Banned instances of the frozen layout

source [file join [file dirname [info script]] cells.tcl]

read_db $::env(FROZEN_DB)
set block [ord::get_db_block]
set ::eco(banned) [read_cell_list $::env(BANNED_CELLS)]

# Collect the clock nets
# The walk starts at both clock ports and passes through every buffer,
# inverter, delay cell and clock gate, as the clock report's does.
set passing {__(clkbuf|clkinv|clkinvlp|bufinv|bufbuf|buf|inv|clkdlybuf\w+|dlygate\w+|s?dlclkp)_\d+$}
set clock_nets {}
set pending [lmap port {clk ref_clk} {[$block findBTerm $port] getNet}]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp $passing [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# Sort the banned instances by class
set classes {
  xor3 "3-input XOR and XNOR"
  aoi4 "4-input AOI and OAI, drive 1"
  clock "smallest clock buffer and inverter"
  other "other banned cells"
}
foreach class [dict keys $classes] {
  set count($class) 0
  set clocked($class) 0
}
set masters {}
set listed {}
set logic 0
set connections [open $::env(CONNECTIONS_FILE) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master]} {
    continue
  }
  incr logic
  puts $connections [list [$inst getName] {*}[instance_entry $inst]]
  set name [$master getName]
  if {![is_banned $name]} {
    continue
  }
  set class [banned_class $name]
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
      set clock 1
    }
  }
  incr count($class)
  incr clocked($class) $clock
  dict incr masters $name
  lappend listed [list [$inst getName] $name $class $clock]
}
close $connections

# Write the report and the list
set total [llength $listed]
set on_clock [expr {$clocked(xor3) + $clocked(aoi4) + $clocked(clock) + $clocked(other)}]
set report [open $::env(REPORT_FILE) w]
puts $report "Banned instances of $::env(FROZEN_DB)\n"
puts $report [format "%-36s %9s %14s" class instances "on clock nets"]
dict for {class title} $classes {
  puts $report [format "%-36s %9d %14d" $title $count($class) $clocked($class)]
}
puts $report [format "%-36s %9d %14d\n" total $total $on_clock]
puts $report [format "%-36s %9s" master instances]
foreach {name number} [lsort -stride 2 -index 0 $masters] {
  puts $report [format "%-36s %9d" $name $number]
}
puts $report "\nlogic instances $logic, banned $total, others [expr {$logic - $total}]"
close $report

set file [open $::env(BANNED_LIST) w]
puts $file [join $listed "\n"]
close $file

dict for {class title} $classes {
  puts [format "count: %-36s %5d instances, %4d on clock nets" $title $count($class) $clocked($class)]
}
puts "count: $logic logic instances, $total of them banned, [expr {$logic - $total}] others"

# Stop on a banned cell that the replacement has no rule for
if {$count(other)} {
  error "count: $count(other) banned instances are of no known class"
}
write_db $::env(DB_FILE)
