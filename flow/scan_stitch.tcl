# Scan chain stitching

# Revision B reads its own geometry
if {[info exists ::env(FLOORPLAN_GEOMETRY)]} {
  source $::env(FLOORPLAN_GEOMETRY)
} else {
  source [file join [file dirname [info script]] floorplan.tcl]
}

set ::scan(block) [ord::get_db_block]
set ::scan(db) [ord::get_db]
set ::scan(dbu) [$::scan(block) getDbUnitsPerMicron]
set ::scan(chains) [llength $::floorplan(scan_columns)]
set ::scan(lockup) sky130_fd_sc_hd__dlxtn_1
set ::scan(port_buffer) sky130_fd_sc_hd__buf_2
set ::scan(port_gate) sky130_fd_sc_hd__and2_2
set ::scan(leaf_buffer) sky130_fd_sc_hd__buf_4
set ::scan(tree_buffer) sky130_fd_sc_hd__buf_8
set ::scan(max_fanout) 32
set ::scan(row_height) 20.0

proc is_null {object} {
  return [expr {$object eq "NULL" || $object eq ""}]
}

# Revision B's spare cells stay as placed, unstitched and tied
proc is_spare {inst} {
  return [expr {[info exists ::env(SPARE_PATTERN)] && [string match $::env(SPARE_PATTERN) [$inst getName]]}]
}

proc is_scan_flop {inst} {
  return [expr {[regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]] && ![is_spare $inst]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {__(buf|clkbuf|inv|clkinv|bufinv|dlygate\w+)_\d+$} [[$inst getMaster] getName]]
}

# Follow a net back through buffers and inverters to the cell that drives it
proc source_cell {net} {
  for {set depth 0} {$depth < 16 && ![is_null $net]} {incr depth} {
    set driver [driver_of $net]
    if {[is_null $driver]} {
      return NULL
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Pins that a net reaches through buffers and inverters, scan inputs left out
proc sinks_of {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] || $pin eq "SCD"} {
        continue
      }
      if {[is_repeater $inst]} {
        lappend nets [[$inst findITerm [expr {[is_null [$inst findITerm X]] ? "Y" : "X"}]] getNet]
      } else {
        lappend sinks [list $inst $pin]
      }
    }
  }
  return $sinks
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu $::scan(dbu)
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  return [list $x $y]
}

# Trace a clock pin back through buffers and gates to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && ![is_null $net]} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {[is_null $driver]} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__s?dlclkp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc output_net {inst} {
  set output [$inst findITerm Q]
  if {[is_null $output]} {
    set output [$inst findITerm Q_N]
  }
  set net [$output getNet]
  if {[is_null $net]} {
    set net [odb::dbNet_create $::scan(block) "[$inst getName]_scan_q"]
    $output connect $net
  }
  return $net
}

proc place_near {inst x y} {
  set dbu $::scan(dbu)
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc new_cell {master_name name x y} {
  set master [$::scan(db) findMaster $master_name]
  set inst [odb::dbInst_create $::scan(block) $master $name]
  place_near $inst $x $y
  return $inst
}

proc connect_scan_input {inst net} {
  set pin [$inst findITerm SCD]
  $pin disconnect
  $pin connect $net
}

proc by_band_and_sweep {a b} {
  set by [expr {[lindex $a 0] - [lindex $b 0]}]
  if {$by != 0} {
    return $by
  }
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
}

# Remove buffers, inverters and tie cells whose outputs reach nothing
proc remove_unloaded {} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$::scan(block) getInsts] {
      if {![regexp {__(conb|buf|clkbuf|inv|clkinv|bufinv)_} [[$inst getMaster] getName]] || [is_spare $inst]} {
        continue
      }
      set used 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && ![is_null $net]
            && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
          set used 1
        }
      }
      if {$used} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![is_null $net] && [$iterm isOutputSignal]} {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
      set changed 1
    }
  }
  return $removed
}

# Order units up the west half of a column and down the east half, in a
# snake across each band of rows
proc column_order {units} {
  if {[llength $units] == 0} {
    return {}
  }
  set xs [lsort -real [lmap unit $units {lindex [dict get $unit position] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach unit $units {
    lassign [dict get $unit position] x y
    set band [expr {int($y / $::scan(row_height))}]
    set sweep [expr {$band % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend west [list $band $sweep $unit]
    } else {
      lappend east [list $band $sweep $unit]
    }
  }
  set up [lsort -command by_band_and_sweep $west]
  set down [lsort -decreasing -command by_band_and_sweep $east]
  return [lmap item [concat $up $down] {lindex $item 2}]
}

# Release the placement regions, which steer global placement only
foreach region [$::scan(block) getRegions] {
  odb::dbRegion_destroy $region
}

# Collect the flops and their clock domains
set flops {}
set domain [dict create]
foreach inst [$::scan(block) getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ne "clk" && $port ne "ref_clk"} {
    error "scan_stitch: [$inst getName] is clocked from '$port', not clk or ref_clk"
  }
  dict set domain $inst $port
  lappend flops $inst
}
puts "scan_stitch: [llength $flops] scan flops"

# Pair each synchronizer's first stage with its second stage
set first_stage [dict create]
set second_of [dict create]
foreach inst $flops {
  set source [source_cell [[$inst findITerm D] getNet]]
  if {[is_null $source]} {
    continue
  }
  set crossing [expr {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]}]
  set constant [expr {[regexp {__conb} [[$source getMaster] getName]] && ![is_null [$inst findITerm RESET_B]]}]
  if {!$crossing && !$constant} {
    continue
  }
  set loads [sinks_of [output_net $inst]]
  lassign [lindex $loads 0] load pin
  set paired [expr {[llength $loads] == 1 && $pin eq "D" && [dict exists $domain $load]
                    && [dict get $domain $load] eq [dict get $domain $inst]}]

  # A constant flop counts only as the first stage of a reset synchronizer
  if {$constant && !$paired} {
    continue
  }
  dict set first_stage $inst 1
  if {$paired} {
    dict set second_of $inst $load

    # Join the two stages directly, since placement may have put buffers
    # between them
    set net [output_net $inst]
    set input [$load findITerm D]
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
  }
}
puts "scan_stitch: [dict size $first_stage] synchronizer first stages, [dict size $second_of] paired"
dict for {inst flag} $first_stage {
  set partner [expr {[dict exists $second_of $inst] ? [[dict get $second_of $inst] getName] : "none"}]
  puts "scan_stitch:   [$inst getName] ([dict get $domain $inst]) then $partner"
}

# Group into units that stay together on a chain
set paired_second [dict create]
dict for {first second} $second_of {
  dict set paired_second $second 1
}
set core_units {}
set reference_units {}
foreach inst $flops {
  if {[dict exists $paired_second $inst]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_of $inst]} {
    lappend members [dict get $second_of $inst]
  }
  set unit [dict create members $members position [centre $inst] \
    ends_on_first [expr {[dict exists $first_stage $inst] && [llength $members] == 1}]]
  if {[dict get $domain $inst] eq "ref_clk"} {
    lappend reference_units $unit
  } else {
    lappend core_units $unit
  }
}

# Split the core flops into columns of equal count
set core_units [lsort -command {apply {{a b} {
  expr {[lindex [dict get $a position] 0] < [lindex [dict get $b position] 0] ? -1 :
        [lindex [dict get $a position] 0] > [lindex [dict get $b position] 0]}
}}} $core_units]
set per_chain [expr {double([llength $core_units]) / $::scan(chains)}]
set columns {}
for {set chain 0} {$chain < $::scan(chains)} {incr chain} {
  set first [expr {int(round($chain * $per_chain))}]
  set last [expr {int(round(($chain + 1) * $per_chain)) - 1}]
  lappend columns [lrange $core_units $first $last]
}

# The reference flops head the chain of their own column
set reference_chain 0
if {[llength $reference_units]} {
  set x_sum 0.0
  foreach unit $reference_units {
    set x_sum [expr {$x_sum + [lindex [dict get $unit position] 0]}]
  }
  set x_reference [expr {$x_sum / [llength $reference_units]}]
  for {set chain 0} {$chain < $::scan(chains)} {incr chain} {
    set column [lindex $columns $chain]
    if {$x_reference <= [lindex [dict get [lindex $column end] position] 0]} {
      set reference_chain $chain
      break
    }
    set reference_chain $chain
  }
}

# Stitch each chain from its scan_in to its scan_out
set test_mode_net [[$::scan(block) findBTerm test_mode] getNet]
if {[is_null $test_mode_net]} {
  error "scan_stitch: the test_mode port has no net"
}
set total 0
for {set chain 0} {$chain < $::scan(chains)} {incr chain} {
  set bterm [$::scan(block) findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  if {[is_null $net]} {
    set net [odb::dbNet_create $::scan(block) "scan_in_$chain"]
    $bterm connect $net
  }

  # Buffer the port at its pin and keep the buffer through repair, because
  # a chain whose first flop needed no hold buffer left its port with none
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $::scan(dbu)}]
  set buffer [new_cell $::scan(port_buffer) "scan_in_buffer_$chain" $pin_x [expr {[lindex $::floorplan(core) 1] + 2.72}]]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $::scan(block) "scan_in_buffer_${chain}_net"]
  [$buffer findITerm X] connect $net
  $buffer setDoNotTouch 1
  set units [column_order [lindex $columns $chain]]

  # Keep an unpaired first stage from ending the chain
  if {[llength $units] > 1 && [dict get [lindex $units end] ends_on_first]} {
    set units [concat [lrange $units 0 end-2] [list [lindex $units end] [lindex $units end-1]]]
  }

  set length 0
  if {$chain == $reference_chain && [llength $reference_units]} {
    set last ""
    foreach unit $reference_units {
      foreach inst [dict get $unit members] {
        connect_scan_input $inst $net
        set net [output_net $inst]
        set last $inst
        incr length
      }
    }

    # Lock-up latch from the reference tree into the core tree
    lassign [centre $last] x y
    set latch [new_cell $::scan(lockup) "scan_lockup_$chain" $x $y]
    [$latch findITerm D] connect $net
    [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    set net [odb::dbNet_create $::scan(block) "scan_lockup_${chain}_net"]
    [$latch findITerm Q] connect $net
    puts "scan_stitch: chain $chain starts with [llength $reference_units] reference units and a lock-up latch"
  }
  foreach unit $units {
    foreach inst [dict get $unit members] {
      connect_scan_input $inst $net
      set net [output_net $inst]
      incr length
    }
  }

  # Drive scan_out from the last flop through a gate that test_mode opens.
  # The chain's last flops have no reset, so in func scan_out would show
  # their unknown power-up state; the gate holds it low there, as the RTL does.
  set bterm [$::scan(block) findBTerm "scan_out\[$chain\]"]
  set old_net [$bterm getNet]
  if {![is_null $old_net]} {
    $bterm disconnect
  }
  lassign [centre [lindex [dict get [lindex $units end] members] end]] x y
  set gate [new_cell $::scan(port_gate) "scan_out_gate_$chain" $x $y]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode_net
  set gated_net [odb::dbNet_create $::scan(block) "scan_out_gate_${chain}_net"]
  [$gate findITerm X] connect $gated_net

  # Keep the gate through repair, which may otherwise rebuild it into other
  # cells, where the chain checks and the pattern generator look for an AND
  # gate with test_mode
  $gate setDoNotTouch 1

  # Buffer the port at its pin and keep the buffer through repair, so that
  # the port meets no logic
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $::scan(dbu)}]
  set buffer [new_cell $::scan(port_buffer) "scan_out_buffer_$chain" $pin_x [expr {[lindex $::floorplan(core) 1] + 2.72}]]
  [$buffer findITerm A] connect $gated_net
  set out_net [odb::dbNet_create $::scan(block) "scan_out_$chain"]
  [$buffer findITerm X] connect $out_net
  $bterm connect $out_net
  $buffer setDoNotTouch 1
  puts "scan_stitch: chain $chain has $length flops"
  incr total $length
}
if {$total != [llength $flops]} {
  error "scan_stitch: stitched $total of [llength $flops] flops"
}

# Remove the constant drivers that scan_out no longer needs
puts "scan_stitch: removed [remove_unloaded] cells left without loads"

# Buffer tree for scan_en, built from the leaves up after any buffers
# that placement put on the net are taken out
set enable_net [[$::scan(block) findBTerm scan_en] getNet]
set enable_pins {}
foreach inst [$::scan(block) getInsts] {
  if {[is_scan_flop $inst] || [regexp {__sdlclkp} [[$inst getMaster] getName]]} {
    lappend enable_pins [$inst findITerm SCE]
  }
}
foreach iterm $enable_pins {
  $iterm disconnect
  $iterm connect $enable_net
}
remove_unloaded
set level 0
set tile 150.0
while {1} {
  set loads {}
  foreach iterm [$enable_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $::scan(max_fanout)} {
    break
  }
  set tiles [dict create]
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] x y
    dict lappend tiles "[expr {int($x / $tile)}] [expr {int($y / $tile)}]" [list $iterm $x $y]
  }
  set buffer_master [expr {$level == 0 ? $::scan(leaf_buffer) : $::scan(tree_buffer)}]
  set count 0
  dict for {key members} $tiles {
    set members [lsort -real -index 2 $members]
    for {set first 0} {$first < [llength $members]} {incr first $::scan(max_fanout)} {
      set group [lrange $members $first [expr {$first + $::scan(max_fanout) - 1}]]
      set x_sum 0.0
      set y_sum 0.0
      foreach member $group {
        set x_sum [expr {$x_sum + [lindex $member 1]}]
        set y_sum [expr {$y_sum + [lindex $member 2]}]
      }
      set name "scan_en_tree_${level}_$count"
      set buffer [new_cell $buffer_master $name [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]]
      set net [odb::dbNet_create $::scan(block) "${name}_net"]
      foreach member $group {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $enable_net
      incr count
    }
  }
  puts "scan_stitch: scan_en level $level has $count buffers for [llength $loads] loads"
  incr level
  set tile [expr {$tile * 3}]
}

# Keep repair off the wires inside the synchronizers
dict for {first second} $second_of {
  [output_net $first] setDoNotTouch 1
}

# Supplies of the new latch and buffers
global_connect
