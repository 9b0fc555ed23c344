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

# Build each tree in trials
# The tree builder's depth under a lane spine varied from four to seven
# levels between runs on one placement, and its latency from 1.3 to 2.1 ns.
# Each tree is therefore built with a few variants of the settings, and the
# build that reaches its latest register first stays.
set variants [list {} {-distance_between_buffers 1000} {-sink_clustering_size 30} {-no_timing}]
foreach {name net} $::clock(taps) {
  set tap [$net getName]
  set best ""
  foreach variant $variants {
    if {$best ne ""} {
      begin_trial
    }
    clock_tree_synthesis {*}$tree_args {*}$variant -clk_nets $tap
    set latest [latest_arrival $net]
    puts [format "clock_trees: %-10s tree with {%s}: latest register at %.3f ns" $name $variant $latest]
    if {$best eq ""} {
      set best $latest
    } elseif {$latest < $best} {
      set best $latest
      end_trial -keep
    } else {
      end_trial -undo
    }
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
