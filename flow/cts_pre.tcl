# Clock root, lane gates and spines

source [file join [file dirname [info script]] floorplan.tcl]

set ::clock(block) [ord::get_db_block]
set ::clock(db) [ord::get_db]
set ::clock(dbu) [$::clock(block) getDbUnitsPerMicron]
set ::clock(buffer) sky130_fd_sc_hd__clkbuf_16
set ::clock(repeater_distance) 1000.0
set ::clock(tree_reach) 300.0
set ::clock(max_skew) 0.5
set ::clock(spine_nets) {}
set ::clock(spine_cells) {}

proc is_null {object} {
  return [expr {$object eq "NULL" || $object eq ""}]
}

proc microns {value} {
  return [expr {double($value) / $::clock(dbu)}]
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x * $::clock(dbu))}] [expr {round($y * $::clock(dbu))}]
  $inst setPlacementStatus PLACED
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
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

proc centroid {iterms} {
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}

# Put a buffer ahead of the given loads of a net
proc buffer_loads {net loads name x y} {
  set master [$::clock(db) findMaster $::clock(buffer)]
  set inst [odb::dbInst_create $::clock(block) $master $name]
  place_at $inst $x $y
  set out [odb::dbNet_create $::clock(block) $name]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  lappend ::clock(spine_cells) $name
  return $out
}

# Repeaters from a start point up the clock column and across towards the
# loads, evenly spaced, the last one short of the loads by the reach that the
# tree builder covers from its own root
proc build_spine {net loads name start stages} {
  lassign $start x0 y0
  lassign [centroid $loads] x1 y1
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set span [expr {max(0.0, $length - $::clock(tree_reach))}]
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
    set net [buffer_loads $net $loads "${name}_$stage" $x $y]
    if {$stage < $stages} {
      lappend ::clock(spine_nets) [$net getName]
    }
  }
  puts [format "cts_pre: %-16s %d stages over %6.0f um towards %6.0f %6.0f, %d loads" \
    $name $stages $span $x1 $y1 [llength $loads]]
  return $net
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
  lappend ::clock(spine_cells) [$gate getName]
}

# Spines to each lane and to the ungated sinks. Every lane spine has as many
# stages as the longest lane needs, so that the lane trees start close
# together. The ungated spine starts with a buffer beside the root, which
# keeps its long first wire off the gates' clock and stands in for a gate's
# delay, and takes more stages only if its own length needs them.
proc stages_for {loads x0 y0} {
  lassign [centroid $loads] x y
  set length [expr {abs($y - $y0) + abs($x - $x0) - $::clock(tree_reach)}]
  return [expr {max(1, int(ceil($length / $::clock(repeater_distance))))}]
}

set gate_pins [lmap gate [dict values $gates] {$gate findITerm CLK}]
set ungated [lmap iterm [loads_of $root_net] {
  expr {[lsearch -exact $gate_pins $iterm] < 0 ? $iterm : [continue]}
}]
set core_net [buffer_loads $root_net $ungated clk_spine_core_0 [expr {$pin_x - 2.0}] [expr {$row + 2.72}]]

set lanes {}
set stages 1
dict for {lane gate} $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set loads [loads_of $gated]
  lappend lanes lane$lane $gated $loads
  set stages [expr {max($stages, [stages_for $loads $pin_x $row])}]
}
set core_stages [expr {max($stages, [stages_for $ungated $pin_x $row])}]

set taps {}
lappend taps [[build_spine $core_net $ungated clk_spine_core [list $pin_x $row] $core_stages] getName]
foreach {name net loads} $lanes {
  lappend taps [[build_spine $net $loads "clk_spine_$name" [list $pin_x $row] $stages] getName]
}

# Reference root beside its pin and a spine to the reference flops, so that
# the port does not drive the long wire to the decoder strip itself
set ref_port [$::clock(block) findBTerm ref_clk]
set ref_net [$ref_port getNet]
set ref_loads [loads_of $ref_net]
set pin_box [$ref_port getBBox]
set ref_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set ref_root [buffer_loads $ref_net $ref_loads ref_clk_root $ref_x $row]
set ref_stages [stages_for $ref_loads $ref_x $row]
lappend taps [[build_spine $ref_root $ref_loads clk_spine_reference [list $ref_x $row] $ref_stages] getName]

# Wide, double-spaced wires for the spines
create_ndr -name clock_spine -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach name $::clock(spine_nets) {
  assign_ndr -ndr clock_spine -net $name
  set_dont_touch [get_nets $name]
}
foreach name $::clock(spine_cells) {
  set_dont_touch [get_cells $name]
}

# Tree settings, unless the flow gives its own. Clusters of 40 sinks and the
# strongest clock cells gave the least insertion delay below the spines.
if {[env_var_exists_and_non_empty CTS_ARGS]} {
  set cts_args $::env(CTS_ARGS)
} else {
  set cts_args [list -sink_clustering_size 40 \
    -buf_list {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_8}]
}
if {[lsearch -exact $cts_args -max_skew] < 0} {
  lappend cts_args -max_skew $::clock(max_skew)
}

# The tree builder starts at the taps, or it would buffer the spines again
lappend cts_args -clk_nets $taps
set ::env(CTS_ARGS) $cts_args
puts "cts_pre: trees start at $taps"

# Supplies of the new buffers
global_connect
