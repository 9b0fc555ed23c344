# Clock tree insertion and skew

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)

# Extracted parasitics where given, else the placement estimate
set extracted [expr {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""}]
if {$extracted} {
  read_spef $::env(SPEF_FILE)
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$extracted} {
  # OpenROAD builds its timing graph for a report, not for a property, and
  # an arrival asked of a graph not yet built ends the session
  report_worst_slack -max -digits 3
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set block [ord::get_db_block]

proc is_null {object} {
  return [expr {$object eq "NULL" || $object eq ""}]
}

# Register and macro clock pins below a net, through the tree's buffers and
# past the router's antenna diodes
proc sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__diode_\d+$} $master]} {
        continue
      }
      if {[regexp {__(clkbuf|clkinv|clkinvlp|bufinv|buf|inv)_\d+$} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && ![is_null [$output getNet]]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Each spine's last stage drives one tree
set taps {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^clk_spine_(\w+)_(\d+)_net$} $name -> tree stage]} {
    dict lappend taps $tree [list $stage $net]
  }
}
set trees {}
dict for {tree stages} $taps {
  lappend trees $tree [lindex [lsort -integer -index 0 $stages] end 1]
}

puts [format "%-10s %6s %9s %9s %9s %7s" tree sinks "min (ns)" "mean" "max" "skew"]
foreach {tree net} $trees {
  set low 1e9
  set high -1e9
  set sum 0.0
  set count 0
  foreach pin [sinks_below $net] {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set sum [expr {$sum + $arrival}]
    incr count
  }
  puts [format "%-10s %6d %9.3f %9.3f %9.3f %7.3f" $tree $count $low [expr {$sum / max(1, $count)}] $high \
    [expr {$high - $low}]]
}
