# Clock root, lane gates, spines and trees

# Revision B reads its own geometry
if {[info exists ::env(FLOORPLAN_GEOMETRY)]} {
  source $::env(FLOORPLAN_GEOMETRY)
} else {
  source [file join [file dirname [info script]] floorplan.tcl]
}

set ::clock(block) [ord::get_db_block]
set ::clock(db) [ord::get_db]
set ::clock(dbu) [$::clock(block) getDbUnitsPerMicron]
set ::clock(buffer) sky130_fd_sc_hd__clkbuf_16
set ::clock(inverter) sky130_fd_sc_hd__clkinv_16
set ::clock(repeater_distance) 1000.0
set ::clock(tree_reach) 300.0
set ::clock(spine_nets) {}
set ::clock(cells) {}

proc microns {value} {
  return [expr {double($value) / $::clock(dbu)}]
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x * $::clock(dbu))}] [expr {round($y * $::clock(dbu))}]
  $inst setPlacementStatus PLACED
}

proc pin_position {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centroid {points} {
  set x_sum 0.0
  set y_sum 0.0
  foreach point $points {
    set x_sum [expr {$x_sum + [lindex $point 0]}]
    set y_sum [expr {$y_sum + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}

proc load_centre {iterms} {
  return [centroid [lmap iterm $iterms {pin_position $iterm}]]
}

# Put a buffer ahead of the given loads of a net
proc buffer_loads {net loads name x y {master_name ""}} {
  if {$master_name eq ""} {
    set master_name $::clock(buffer)
  }
  set inst [odb::dbInst_create $::clock(block) [$::clock(db) findMaster $master_name] $name]
  place_at $inst $x $y
  set out [odb::dbNet_create $::clock(block) "${name}_net"]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $out
    }
  }
  lappend ::clock(cells) $name
  return $out
}

# Repeaters from a start point up the clock column and across towards the
# loads, evenly spaced, the last one at the loads' centre or as close to it
# as the stages reach. The repeaters are inverters, which
# drive a long wire in about half the time of a buffer of the same size, but
# the last one is a buffer where the count of inverters would be odd.
proc build_spine {net loads name start stages} {
  lassign $start x0 y0
  lassign [load_centre $loads] x1 y1
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set span [expr {min($length, $stages * $::clock(repeater_distance))}]
  lappend ::clock(spine_nets) [$net getName]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$span * $stage / double($stages)}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
      set y $y1
    }
    set master_name [expr {$stage == $stages && $stages % 2 ? $::clock(buffer) : $::clock(inverter)}]
    set net [buffer_loads $net $loads "${name}_$stage" $x $y $master_name]
    if {$stage < $stages} {
      lappend ::clock(spine_nets) [$net getName]
    }
  }
  puts [format "cts_pre: %-20s %d stages over %6.0f um towards %6.0f %6.0f, %d loads" \
    $name $stages $span $x1 $y1 [llength $loads]]
  return $net
}

proc stages_for {loads x0 y0} {
  lassign [load_centre $loads] x y
  set length [expr {abs($y - $y0) + abs($x - $x0) - $::clock(tree_reach)}]
  return [expr {max(1, int(ceil($length / $::clock(repeater_distance))))}]
}

set core_y0 [lindex $::floorplan(core) 1]
set row [expr {$core_y0 + 2.72}]

# Root buffer beside the clk pin
set clk_port [$::clock(block) findBTerm clk]
set clk_net [$clk_port getNet]
set pin_box [$clk_port getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_net [buffer_loads $clk_net [loads_of $clk_net] clk_root $pin_x $row]
lappend ::clock(spine_nets) [$root_net getName]

# Lane clock gates in a row beside the root
set gates [dict create]
foreach iterm [loads_of $root_net] {
  set inst [$iterm getInst]
  if {[regexp {__s?dlclkp} [[$inst getMaster] getName]]
      && [regexp {u_lane\\?\[(\d)\\?\]} [$inst getName] -> lane]} {
    dict set gates $lane $inst
  }
}
if {[dict size $gates] != 4} {
  error "cts_pre: found [dict size $gates] lane clock gates on clk, expected 4"
}
dict for {lane gate} $gates {
  set offset [expr {($lane < 2 ? -1 : 1) * (14.0 + 14.0 * ($lane % 2))}]
  place_at $gate [expr {$pin_x + $offset}] $row
  lappend ::clock(cells) [$gate getName]
}

# Buffer after each gate and beside the root
# A gate drives only the short wire to its own buffer, because the gate's
# weak output took 0.85 ns on the first 930 um of spine. The ungated sinks
# get a buffer in the same row, which stands in for a gate's delay.
set gate_pins [lmap gate [dict values $gates] {$gate findITerm CLK}]
set ungated [lmap iterm [loads_of $root_net] {
  expr {[lsearch -exact $gate_pins $iterm] < 0 ? $iterm : [continue]}
}]
set spines [list core [buffer_loads $root_net $ungated clk_spine_core_0 [expr {$pin_x - 2.0}] [expr {$row + 2.72}]] $ungated]
dict for {lane gate} $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set loads [loads_of $gated]
  lappend ::clock(spine_nets) [$gated getName]
  set gate_x [microns [lindex [$gate getOrigin] 0]]
  lappend spines lane$lane [buffer_loads $gated $loads clk_spine_lane${lane}_0 $gate_x [expr {$row + 2.72}]] $loads
}

# Spines
# Every lane spine gets as many stages as the longest lane needs, so that the
# lane trees start close together. The ungated spine, which reaches the
# decoder strip, takes more if its own length needs them, because its first
# buffer stands in for both a gate and the buffer after it.
set stages 1
foreach {name net loads} [lrange $spines 3 end] {
  set stages [expr {max($stages, [stages_for $loads $pin_x $row])}]
}
set taps {}
foreach {name net loads} $spines {
  set count [expr {$name eq "core" ? max($stages, [stages_for $loads $pin_x $row]) : $stages}]
  lappend taps $name [build_spine $net $loads clk_spine_$name [list $pin_x $row] $count]
}

# Reference root beside its pin and a spine to the reference flops, so that
# the port does not drive the long wire to the decoder strip itself. The
# buffer beside the root is where the balancing delay goes.
set ref_port [$::clock(block) findBTerm ref_clk]
set ref_net [$ref_port getNet]
set ref_loads [loads_of $ref_net]
set pin_box [$ref_port getBBox]
set ref_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set ref_root [buffer_loads $ref_net $ref_loads ref_clk_root $ref_x $row]
lappend ::clock(spine_nets) [$ref_root getName]
set ref_start [buffer_loads $ref_root $ref_loads clk_spine_reference_0 $ref_x [expr {$row + 2.72}]]
set ref_stages [stages_for $ref_loads $ref_x $row]
lappend taps reference [build_spine $ref_start $ref_loads clk_spine_reference [list $ref_x $row] $ref_stages]

# Wide, double-spaced wires for the spines
create_ndr -name clock_spine -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach name $::clock(spine_nets) {
  assign_ndr -ndr clock_spine -net $name
  set_dont_touch [get_nets $name]
}
foreach name $::clock(cells) {
  set_dont_touch [get_cells $name]
}

# Tree settings, unless the flow gives its own
# Clusters of 40 sinks, the strongest clock cells and at most 600 um between
# tree cells gave the least insertion delay below the spines.
if {[env_var_exists_and_non_empty CTS_ARGS]} {
  set cts_args $::env(CTS_ARGS)
} else {
  set cts_args [list -sink_clustering_size 40 -distance_between_buffers 600 \
    -buf_list {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_8}]
}

# Trees below the spine ends
# A hook of the layout tool may build the trees here, from the spine ends and
# these settings. Otherwise the flow's tree step builds them, starting at the
# spine ends, or it would buffer the spines again.
set ::clock(taps) $taps
set ::clock(tree_args) $cts_args
if {[env_var_exists_and_non_empty CLOCK_TREE_TCL]} {
  source $::env(CLOCK_TREE_TCL)
} else {
  lappend cts_args -clk_nets [lmap {name net} $taps {$net getName}]
  set ::env(CTS_ARGS) $cts_args
}

# Supplies of the new buffers
global_connect
