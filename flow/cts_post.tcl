# Tree balance and timing repair after the clock tree

set ::balance(block) [ord::get_db_block]
set ::balance(db) [ord::get_db]
set ::balance(tolerance) 0.12

# Delay cells, longest first
set ::balance(cells) {
  sky130_fd_sc_hd__clkdlybuf4s50_1
  sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkbuf_2
}

proc is_null {object} {
  return [expr {$object eq "NULL" || $object eq ""}]
}

# Register and macro clock pins below a net, through the tree's buffers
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
      if {[regexp {__(clkbuf|clkinv|clkdlybuf4s\d+|buf|inv)_\d+$} [[$inst getMaster] getName]]} {
        set output [output_net $inst]
        if {![is_null $output]} {
          lappend nets $output
        }
      } else {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Put a delay cell ahead of a tree's first buffer, beside it
proc delay_tree {tree master_name} {
  set first [$::balance(block) findInst clk_spine_${tree}_0]
  set input [$first findITerm A]
  set net [$input getNet]
  set count [incr ::balance(count,$tree)]
  set name clk_delay_${tree}_$count
  set inst [odb::dbInst_create $::balance(block) [$::balance(db) findMaster $master_name] $name]
  $inst setLocation {*}[$first getOrigin]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $::balance(block) "${name}_net"]
  $out setSigType CLOCK
  foreach object [list $net $first] {
    $object setDoNotTouch 0
  }
  $input disconnect
  $input connect $out
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  foreach object [list $net $out $first $inst] {
    $object setDoNotTouch 1
  }
}

# Take the last delay cell out again
proc undo_delay {tree} {
  set first [$::balance(block) findInst clk_spine_${tree}_0]
  set inst [$::balance(block) findInst clk_delay_${tree}_$::balance(count,$tree)]
  set out [output_net $inst]
  set net [[$inst findITerm A] getNet]
  foreach object [list $net $out $first $inst] {
    $object setDoNotTouch 0
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  [$first findITerm A] connect $net
  foreach object [list $net $first] {
    $object setDoNotTouch 1
  }
  incr ::balance(count,$tree) -1
}

# Balance the trees
# Every tree starts at the buffer beside its root (clk_spine_TREE_0). Port
# budgets count from the mean arrival over all registers, so a tree whose
# registers are reached early gets delay cells ahead of that buffer, until
# its mean arrival comes within the tolerance of the latest tree's. This also
# brings the reference tree, which the scan clock shares with the core trees,
# to their insertion.
set trees {}
foreach inst [$::balance(block) getInsts] {
  if {[regexp {^clk_spine_(\w+)_0$} [$inst getName] -> tree]} {
    dict set trees $tree [sinks_below [output_net $inst]]
    set ::balance(count,$tree) 0
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set means [dict map {tree pins} $trees {mean_arrival $pins}]
set target [tcl::mathfunc::max {*}[dict values $means]]
puts [format "cts_post: mean arrival before balance %s, target %.3f ns" \
  [join [lmap {tree mean} $means {format "%s %.3f" $tree $mean}] ", "] $target]

# Each round tries the longest delay first, and keeps a cell only if the
# tree then stays below the target and its tolerance.
dict for {tree pins} $trees {
  set mean [dict get $means $tree]
  set placed 1
  while {$placed && $target - $mean > $::balance(tolerance)} {
    set placed 0
    foreach master_name $::balance(cells) {
      delay_tree $tree $master_name
      estimate_parasitics -placement
      set arrival [mean_arrival $pins]
      if {$arrival <= $target + $::balance(tolerance)} {
        set mean $arrival
        set placed 1
        break
      }
      undo_delay $tree
    }
  }
}
estimate_parasitics -placement
dict for {tree pins} $trees {
  puts [format "cts_post: %-10s mean arrival %.3f ns, %d delay cells" $tree [mean_arrival $pins] $::balance(count,$tree)]
}

# Read the constraints again, so that the port budgets count from the mean
# arrival of the built tree at the registers
set ::clock_tree_built 1
log_cmd source $::env(SCHEDULER_SDC)
log_cmd estimate_parasitics -placement

# Hold the spare flops, which the tree builder had to find free
if {[info exists ::env(SPARE_PATTERN)]} {
  set held 0
  foreach inst [$::balance(block) getInsts] {
    if {[string match $::env(SPARE_PATTERN) [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "cts_post: held $held spare flops"
}

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the repair buffers and delay cells
source $::env(FLOW_DIR)/tie_padding.tcl
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
check_placement -verbose
log_cmd estimate_parasitics -placement

# Nets named like an instance
# Sign-off's netlist and parasitics read such a name as the instance's, so
# the stage fails on any.
set instances [dict create]
foreach inst [$::balance(block) getInsts] {
  dict set instances [$inst getName] 1
}
set clashes [lmap net [$::balance(block) getNets] {
  expr {[dict exists $instances [$net getName]] ? [$net getName] : [continue]}
}]
if {[llength $clashes]} {
  error "cts_post: [llength $clashes] nets are named like an instance, such as [lrange $clashes 0 4]"
}
puts "cts_post: no net is named like an instance"

# Report
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
