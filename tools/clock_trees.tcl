# Clock trees built in trials

# Tree settings
# A skew limit of 0 builds no skew on purpose and keeps timing repair off the
# trees. At 0.5 ns, repair spent up to 0.46 ns of skew within the trees and
# raised their latest arrival by as much.
set tree_args $::clock(tree_args)
if {[lsearch -exact $tree_args -max_skew] < 0} {
  lappend tree_args -max_skew 0
}

# Register and macro clock pins below a net, through the tree's cells
proc tree_sinks {net} {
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
      if {[regexp {__(clkbuf|clkinv)_\d+$} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

proc latest_arrival {net} {
  estimate_parasitics -placement
  set latest 0.0
  foreach pin [tree_sinks $net] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# Worst clock-pin slew below a net at the typical corner
proc worst_typical_slew {net} {
  set worst 0.0
  foreach pin [tree_sinks $net] {
    with_output_to_variable text {report_slews -digits 4 -corner typical $pin}
    foreach value [regexp -all -inline {\d+\.\d+} [lrange [split $text] 1 end]] {
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}

# Build each tree in trials
# The tree builder's depth under a lane spine varied from four to seven
# levels between runs on one placement, and its latency from 1.3 to 2.1 ns.
# Each tree is therefore built with a few variants of the settings, and the
# build that reaches its latest register first stays.
#
# With a slew aim, every variant keeps the flow's leaf bounds, and a build
# counts only while its worst clock-pin slew at tt and its latest register
# stay within the aim and the insertion limit. The first variant's leaves
# otherwise gave way to variants with larger clusters and longer wires,
# which met latency at 140 ps of leaf slew.
if {[info exists ::env(CLOCK_SLEW_AIM)]} {
  set slew_aim $::env(CLOCK_SLEW_AIM)
  set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
  set variants [list {} {-no_timing} {-no_inverters}]
} else {
  set variants [list {} {-distance_between_buffers 1000} {-sink_clustering_size 30} {-no_timing}]
}
foreach {name net} $::clock(taps) {
  set tap [$net getName]
  set best ""
  set kept 0
  foreach variant $variants {
    if {$kept} {
      begin_trial
    }
    clock_tree_synthesis {*}$tree_args {*}$variant -clk_nets $tap
    set latest [latest_arrival $net]
    set fits 1
    if {[info exists slew_aim]} {
      set slew [worst_typical_slew $net]
      set fits [expr {$slew <= $slew_aim && $latest < $insertion_limit}]
      puts [format "clock_trees: %-10s tree with {%s}: latest register at %.3f ns, worst slew at tt %.1f ps%s" \
        $name $variant $latest [expr {1000 * $slew}] [expr {$fits ? "" : ", over the aim"}]]
    } else {
      puts [format "clock_trees: %-10s tree with {%s}: latest register at %.3f ns" $name $variant $latest]
    }
    if {!$kept} {
      set kept 1
      if {$fits} {
        set best $latest
      }
    } elseif {$fits && ($best eq "" || $latest < $best)} {
      set best $latest
      end_trial -keep
    } else {
      end_trial -undo
    }
  }
  if {$best eq ""} {
    error "clock_trees: no build of the $name tree meets the slew aim and the insertion limit"
  }
  puts [format "clock_trees: %-10s keeps the tree with its latest register at %.3f ns" $name $best]
}

# Keep the trees as built
# The flow's own tree step only keeps them, and its copying of clock
# inverters out to their loads, which runs after this hook, must leave the
# trees' inverters alone too.
foreach {name net} $::clock(taps) {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {__(clkbuf|clkinv)_\d+$} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}
set ::env(CTS_ARGS) -keep_tree
