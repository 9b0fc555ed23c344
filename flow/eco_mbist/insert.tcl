# Memory self-test on the routed test-point database

source [file join [file dirname [info script]] .. eco cells.tcl]
source [file join [file dirname [info script]] .. eco chains.tcl]
source $::env(FLOORPLAN_TCL)

read_db $::env(DB_FILE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::eco(banned) [read_cell_list $::env(BANNED_CELLS)]

proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc pin_location {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    }
  }
  return [location_um $inst]
}

# Take out the fill, which the route stage puts back
remove_fillers

# Areas
# A lane's cells go into its logic strip below the SRAMs or the rows above
# them, and its sequencer into the strip alone, never into the west channel,
# the tree strip or the channel between the SRAMs. The decoder's cells stay in
# the decoder's region. The rows right below the SRAMs carry the wires to
# their bottom pins and the channels' mouths, so the collars and comparators
# stay a band below the SRAMs' halo.
set halo $::floorplan(halo)
set sram [$db findMaster $::floorplan(sram_master)]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
array set regions $::floorplan(regions)
set areas(decoder) $regions(decoder)
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [lindex $regions(lane$lane) 0] x0 y0 x1 y1
  set bottom [expr {[lindex $::floorplan(lane$lane,state) 1] - $halo}]
  set top [expr {[lindex $::floorplan(lane$lane,state) 1] + $sram_height + $halo}]
  set areas(lane$lane) [list [list $x0 $y0 $x1 [expr {$bottom - $::env(PIN_BAND)}]] [list $x0 $top $x1 $y1]]
  set areas(strip$lane) [list [list $x0 $y0 $x1 $bottom]]
}
lassign $::floorplan(core) core_x0 core_y0 core_x1 core_y1
set areas(free) [list [list $core_x0 $core_y0 $core_x1 $core_y1]]

# Registers by name
# Synthesis names a register's instance after its signal and the kind of
# flop, which the specification of the connections leaves off.
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [plain [$inst getName]] -> base]} {
    dict set registers $base $inst
  }
}

proc register_pin {name pin} {
  if {![dict exists $::registers $name]} {
    error "insert: no register $name"
  }
  set iterm [[dict get $::registers $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "insert: register $name has no pin $pin"
  }
  return $iterm
}

proc instance_pin {name pin} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "insert: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "insert: $name has no pin $pin"
  }
  return $iterm
}

# Read the connections and the netlists
set units {}
set sources {}
set targets {}
foreach line [read_lines $::env(CONNECTIONS_SPEC)] {
  switch -- [lindex $line 0] {
    unit {
      lassign $line _ prefix netlist area
      dict set units $prefix [list $netlist $area]
    }
    in {
      lassign $line _ prefix port bit
      dict set sources "$prefix $port $bit" [lrange $line 4 end]
    }
    out {
      lassign $line _ prefix port bit
      dict lappend targets "$prefix $port $bit" [lrange $line 4 end]
    }
    default {
      error "insert: cannot read '$line'"
    }
  }
}
array set netlist_files $::env(NETLISTS)

# Create the cells
# Cells and nets keep the netlist's names under the unit's path. Each output
# bit gets a net of its own, which the targets are moved onto below.
set added {}
set changed {}
set new_cells {}
set output_net {}
set pending {}
set flops {}
set reset_pins {}
set width {}
dict for {prefix entry} $units {
  lassign $entry netlist area
  if {![info exists netlist_files($netlist)]} {
    error "insert: no netlist file for $netlist"
  }
  set lines [read_lines $netlist_files($netlist)]
  foreach line $lines {
    if {[lindex $line 0] eq "port"} {
      lassign $line _ port bit direction
      dict set ports($prefix) "$port $bit" $direction
      dict incr width "$prefix $port"
    }
  }
  foreach key [dict keys $ports($prefix)] {
    lassign $key port bit
    if {[dict get $ports($prefix) $key] eq "output"} {
      set name [expr {[dict get $width "$prefix $port"] > 1 ? "$prefix.$port\[$bit\]" : "$prefix.$port"}]
      dict set output_net "$prefix $port $bit" [odb::dbNet_create $block [escaped $name]]
    }
  }
  set nets {}
  foreach line $lines {
    switch -- [lindex $line 0] {
      alias {
        lassign $line _ target kind ref
        lassign $target port bit
        if {$kind eq "port"} {
          dict set aliases "$prefix $port $bit" $ref
        } elseif {$kind eq "net"} {
          if {![dict exists $nets $ref]} {
            dict set nets $ref [odb::dbNet_create $block [escaped "$prefix.$ref"]]
          }
          odb::dbNet_destroy [dict get $output_net "$prefix $port $bit"]
          dict set output_net "$prefix $port $bit" [dict get $nets $ref]
        } else {
          dict set constants "$prefix $port $bit" $ref
        }
      }
      cell {
        lassign $line _ local master pins
        if {[regexp {^sky130_fd_sc_hd__(e?df\w+)$} $master -> flop]} {
          set master sky130_fd_sc_hd__s$flop
        }
        set name "$prefix.$local"
        if {[$block findInst [escaped $name]] ne "NULL"} {
          error "insert: $name exists already"
        }
        set inst [odb::dbInst_create $block [find_master $master] [escaped $name]]
        set name [$inst getName]
        dict set changed $name 1
        dict set new_cells $name [list $prefix $area]
        lappend added [list $name $master]
        foreach pin_entry $pins {
          lassign $pin_entry pin kind ref
          set iterm [$inst findITerm $pin]
          if {$kind eq "net"} {
            if {![dict exists $nets $ref]} {
              dict set nets $ref [odb::dbNet_create $block [escaped "$prefix.$ref"]]
            }
            $iterm connect [dict get $nets $ref]
          } else {
            lassign $ref port bit
            if {[dict get $ports($prefix) "$port $bit"] eq "output"} {
              $iterm connect [dict get $output_net "$prefix $port $bit"]
            } else {
              dict lappend pending "$prefix $port $bit" [list $name $pin]
            }
          }
        }
      }
    }
  }
}
puts "insert: [llength $added] cells in [dict size $units] units"

# Leave out the new logic that no used output needs
# An output is used when a target or another unit takes it. A new cell whose
# outputs drive nothing else is dropped, and so on back, flops aside.
set used_outputs {}
dict for {key how} $sources {
  if {[lindex $how 0] eq "unit"} {
    lassign $how _ unit port bit
    dict set used_outputs "$unit $port $bit" 1
  }
}
set unused {}
dict for {key net} $output_net {
  if {![dict exists $targets $key] && ![dict exists $used_outputs $key]} {
    lappend unused $net
  }
}
set dropped {}
while {[llength $unused]} {
  set net [lindex $unused end]
  set unused [lrange $unused 0 end-1]
  if {[llength [sinks_of $net]] || [set driver [driver_of $net]] eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![dict exists $new_cells [$inst getName]] || [$inst findITerm CLK] ne "NULL"} {
    continue
  }
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [sinks_of [$iterm getNet]]]} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend unused [$iterm getNet]
    }
  }
  set name [$inst getName]
  dict set dropped $name 1
  dict unset new_cells $name
  dict unset changed $name
  odb::dbInst_destroy $inst
}
set added [lmap entry $added {expr {[dict exists $dropped [lindex $entry 0]] ? [continue] : $entry}}]
dict for {key members} $pending {
  dict set pending $key [lmap member $members {expr {[dict exists $dropped [lindex $member 0]] ? [continue] : $member}}]
}
puts "insert: [dict size $dropped] new cells drive no used output and are left out"

# Connect the inputs
# Every source is read before any target moves, so that an input that takes
# over a net gets the net as the start had it.
proc source_net {key how} {
  lassign $how kind a b c
  switch -- $kind {
    port {
      set bterm [$::block findBTerm $a]
      if {$bterm eq "NULL"} {
        error "insert: no port $a"
      }
      return [$bterm getNet]
    }
    pin {
      return [[instance_pin $a $b] getNet]
    }
    regpin {
      return [[register_pin $a $b] getNet]
    }
    unit {
      if {![dict exists $::output_net "$a $b $c"]} {
        error "insert: $key takes $a.$b\[$c\], which is no output"
      }
      return [dict get $::output_net "$a $b $c"]
    }
  }
  error "insert: $key has an unknown source $how"
}

set anchors {}
dict for {key members} $pending {
  if {![llength $members]} {
    continue
  }
  set iterms [lmap member $members {[$block findInst [lindex $member 0]] findITerm [lindex $member 1]}]
  if {![dict exists $sources $key]} {
    error "insert: input $key has no source"
  }
  set how [dict get $sources $key]
  if {[lindex $how 0] eq "clock"} {
    foreach iterm $iterms {
      lappend flops [list [$iterm getInst] [lindex $how 1]]
    }
    continue
  }
  if {[lindex $how 0] eq "reset"} {
    lappend reset_pins {*}$iterms
    continue
  }
  set net [source_net $key $how]
  if {$net eq "NULL"} {
    error "insert: the source of $key has no net"
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
}
# Outputs that a netlist ties to a constant must be unused
dict for {key value} [expr {[info exists constants] ? $constants : {}}] {
  if {[dict exists $targets $key] || [dict exists $used_outputs $key]} {
    error "insert: $key is tied to $value and has loads"
  }
}

# Outputs that a netlist assigns from one of its ports take that port's net
dict for {key ref} [expr {[info exists aliases] ? $aliases : {}}] {
  lassign $key prefix
  if {![dict exists $targets $key] && ![dict exists $used_outputs $key]} {
    continue
  }
  if {[dict get $ports($prefix) $ref] eq "output"} {
    set net [dict get $output_net "$prefix $ref"]
  } else {
    set net [source_net "$prefix $ref" [dict get $sources "$prefix $ref"]]
  }
  set old [dict get $output_net $key]
  foreach iterm [$old getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $old
  dict set output_net $key $net
}

# A pin of a held instance or net moves with the hold lifted for the move
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# Move the targets
# A macro pin's test-point taps move with it, so that they observe the
# collar's output.
set old_nets {}
set moved 0
dict for {key hows} $targets {
  if {![dict exists $output_net $key]} {
    error "insert: target of $key, which is no output"
  }
  set net [dict get $output_net $key]
  foreach how $hows {
    lassign $how kind a b c
    switch -- $kind {
      pin {
        set iterms [list [instance_pin $a $b]]
      }
      regpin {
        set iterms [list [register_pin $a $b]]
      }
      macro {
        set iterm [instance_pin $a $b]
        set old [$iterm getNet]
        set iterms [list $iterm]
        foreach other [sinks_of $old] {
          if {[string first $c [plain [[$other getInst] getName]]] == 0} {
            lappend iterms $other
          }
        }
        if {[llength $iterms] < 2} {
          error "insert: $a/$b has no test-point tap under $c"
        }
      }
      default {
        error "insert: $key has an unknown target $how"
      }
    }
    foreach iterm $iterms {
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set old_nets [$old getName] $old
      }
      move_pin $iterm $net
      incr moved
    }
  }
}
puts "insert: [dict size $pending] inputs connected, $moved pins moved onto [dict size $targets] outputs"

# Remove the start's logic that drives nothing now
# The read flags' old load enables are the usual case: the collar takes them
# over.
set removed {}
set candidates [dict values $old_nets]
while {[llength $candidates]} {
  set net [lindex $candidates end]
  set candidates [lrange $candidates 0 end-1]
  if {[llength [$net getBTerms]] || [llength [sinks_of $net]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[dict exists $changed [$inst getName]] || [$master isBlock] || [is_physical $master]
      || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} {
    continue
  }
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [sinks_of [$iterm getNet]]]} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && ![$iterm isOutputSignal] && [$other getSigType] eq "SIGNAL"} {
      lappend inputs $other
    }
  }
  lappend removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  lappend candidates {*}$inputs
}
foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && [$net getSigType] eq "SIGNAL"} {
    odb::dbNet_destroy $net
  }
}
puts "insert: [llength $removed] cells of the start drive nothing now and are removed"

# Place the cells
# Each cell goes to the mean place of what it connects to, the start's cells
# weighted and fixed, in a few rounds. Nets of many pins (test_mode, the
# resets, the selects) pull only towards a driver that is new.
set weight $::env(ANCHOR_WEIGHT)
set place {}
set neighbours {}
dict for {name entry} $new_cells {
  set inst [$block findInst $name]
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set others [$net getITerms]
    if {[llength $others] > $::env(WIDE_NET)} {
      set driver [driver_of $net]
      set others {}
      if {$driver ne "NULL" && $driver ne $iterm && [dict exists $new_cells [[$driver getInst] getName]]} {
        set others [list $driver]
      }
    }
    foreach other $others {
      if {$other eq $iterm} {
        continue
      }
      set other_name [[$other getInst] getName]
      if {[dict exists $new_cells $other_name]} {
        lappend list [list cell $other_name]
      } elseif {![is_physical [[$other getInst] getMaster]]} {
        set pull [expr {[[[$other getInst] getMaster] isBlock] ? $::env(MACRO_WEIGHT) : $::weight}]
        lappend list [list fixed [pin_location $other] $pull]
      }
    }
  }
  dict set neighbours $name $list
  dict set place $name [clamp [lindex $entry 1] {*}[location_um [lindex [$block getRows] 0]]]
}

proc spread_rounds {fixed_names} {
  for {set round 0} {$round < 40} {incr round} {
    dict for {name list} $::neighbours {
      if {[dict exists $fixed_names $name]} {
        continue
      }
      set sx 0.0
      set sy 0.0
      set n 0
      foreach item $list {
        lassign $item kind ref
        if {$kind eq "fixed"} {
          lassign $ref px py
          set pull [lindex $item 2]
          set sx [expr {$sx + $pull * $px}]
          set sy [expr {$sy + $pull * $py}]
          incr n $pull
        } else {
          lassign [dict get $::place $ref] px py
          set sx [expr {$sx + $px}]
          set sy [expr {$sy + $py}]
          incr n
        }
      }
      if {$n} {
        dict set ::place $name [clamp [lindex [dict get $::new_cells $name] 1] [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
  }
}

# Start every cell at its anchors' mean, then spread
dict for {name list} $neighbours {
  set fixed [lmap item $list {expr {[lindex $item 0] eq "fixed" ? [lindex $item 1] : [continue]}}]
  if {[llength $fixed]} {
    set sx 0.0
    set sy 0.0
    foreach point $fixed {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    dict set place $name [clamp [lindex [dict get $new_cells $name] 1] [expr {$sx / [llength $fixed]}] \
      [expr {$sy / [llength $fixed]}]]
  }
}
spread_rounds {}

# Gather the compact units
# A sequencer or the decoder's control keeps its cells together around its
# mean place, so that its own paths stay short, and its flops take the leaves
# nearest that place. Only its own cells pull on each other from here on.
set compact_areas {decoder strip0 strip1 strip2 strip3}
set centre {}
set members {}
dict for {name entry} $new_cells {
  lassign $entry prefix area
  dict lappend members $prefix $name
}
dict for {prefix names} $members {
  set area [lindex [dict get $new_cells [lindex $names 0]] 1]
  if {$area ni $compact_areas || [string match *_glue $prefix]} {
    continue
  }
  set sx 0.0
  set sy 0.0
  foreach name $names {
    lassign [dict get $place $name] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set here [clamp $area [expr {$sx / [llength $names]}] [expr {$sy / [llength $names]}]]

  # A sequencer stands halfway down its strip, clear of the mouth of the
  # channel between the SRAMs, where the wires of both SRAMs meet
  if {[string match strip* $area]} {
    lassign [lindex $::areas($area) 0] x0 y0 x1 y1
    set here [list [lindex $here 0] [expr {($y0 + $y1) / 2.0}]]
  }
  dict set centre $prefix $here
  foreach name $names {
    dict set place $name $here
    dict set neighbours $name [lmap item [dict get $neighbours $name] {
      expr {[lindex $item 0] eq "cell" && [lindex [dict get $new_cells [lindex $item 1]] 0] eq $prefix ? $item : [continue]}
    }]
  }
  puts [format "insert: %s gathered at (%.1f, %.1f) um" $prefix {*}$here]
}

# Clock each new flop from a leaf of its tree
# A leaf takes a flop only while its sink count stays at or below the
# largest leaf of that tree had before the stage, and at most two new flops,
# and the flop then stands by the leaf's driver inside the flop's area.
set leaves {}
set largest {}
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_\d+_clk_spine_lane(\d)_2_net$} [$net getName] -> lane]} {
    set tree lane$lane
  } elseif {[regexp {^clknet_leaf_\d+_clk_spine_core_2_net$} [$net getName]]} {
    set tree core
  } else {
    continue
  }
  set sinks [sinks_of $net]
  dict set leaves [$net getName] [list $tree [llength $sinks] [location_um [[driver_of $net] getInst]]]
  if {![dict exists $largest $tree] || [llength $sinks] > [dict get $largest $tree]} {
    dict set largest $tree [llength $sinks]
  }
}
set clocked {}
set fixed_flops {}
foreach entry $flops {
  lassign $entry inst tree
  set name [$inst getName]
  set area [lindex [dict get $new_cells $name] 1]
  set prefix [lindex [dict get $new_cells $name] 0]
  set here [expr {[dict exists $centre $prefix] ? [dict get $centre $prefix] : [dict get $place $name]}]
  set best ""
  set best_distance inf
  dict for {leaf_name leaf} $leaves {
    lassign $leaf leaf_tree count driver_place
    if {$leaf_tree ne $tree || $count >= [dict get $largest $tree]
        || ([dict exists $clocked $leaf_name] && [dict get $clocked $leaf_name] >= $::env(LEAF_NEW_FLOPS))
        || [clamp $area {*}$driver_place] ne $driver_place} {
      continue
    }
    if {[distance $here $driver_place] < $best_distance} {
      set best_distance [distance $here $driver_place]
      set best $leaf_name
    }
  }
  if {$best eq ""} {
    error "insert: no leaf of the $tree tree in area $area can take $name"
  }
  [$inst findITerm CLK] connect [$block findNet $best]
  lassign [dict get $leaves $best] leaf_tree count driver_place
  dict set leaves $best [list $leaf_tree [expr {$count + 1}] $driver_place]
  dict incr clocked $best
  dict set place $name $driver_place
  dict set fixed_flops $name 1
  puts [format "insert: %s clocked from %s, %.1f um from its first place" $name $best $best_distance]
}
spread_rounds $fixed_flops
dict for {name location} $place {
  place_at [$block findInst $name] {*}$location
}

# Take each new flop's reset from the nearest branch of the reset tree
# The raw resets reach every register in the test modes, bounded to one core
# period, over long chains of buffers. A flop takes the reset net of a
# register within reach that has the fewest buffers behind it, and the
# nearest of those.
set ::repeater_masters {__(buf|inv|clkbuf|clkinv|bufbuf)_\d+$}
proc reset_depth {net} {
  set depth 0
  while {$depth < 200} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $depth
    }
    set inst [$driver getInst]
    if {![regexp $::repeater_masters [[$inst getMaster] getName]]} {
      return $depth
    }
    set net [[$inst findITerm A] getNet]
    incr depth
  }
  return $depth
}
set reset_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [dict exists $reset_nets [$net getName]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  dict set reset_nets [$net getName] [list $net [reset_depth $net] [location_um [$driver getInst]]]
}
foreach iterm $reset_pins {
  set here [dict get $place [[$iterm getInst] getName]]
  set best {}
  foreach reach {150 300 600 1200 2400} {
    set best_key {}
    dict for {net_name entry} $reset_nets {
      lassign $entry net depth point
      set d [distance $here $point]
      if {$d > $reach} {
        continue
      }
      if {![llength $best_key] || $depth < [lindex $best_key 0]
          || ($depth == [lindex $best_key 0] && $d < [lindex $best_key 1])} {
        set best_key [list $depth $d]
        set best $net
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "insert: no reset net near [[$iterm getInst] getName]"
  }
  $iterm connect $best
}
puts "insert: [llength $reset_pins] reset pins connected to the reset tree"

# Legalize the new cells alone
# A cell that the legalizer pushes out of its area, where rows are full by a
# macro's pins, starts again 10 um further inside, up to three times.
global_connect
legalize_changed $block $changed
for {set round 0} {$round < 4} {incr round} {
  set outside {}
  dict for {name entry} $new_cells {
    set area [lindex $entry 1]
    if {$area ne "free" && ![inside_area $area [$block findInst $name]]} {
      lappend outside $name
    }
  }
  if {![llength $outside] || $round == 3} {
    break
  }
  foreach name $outside {
    set area [lindex [dict get $new_cells $name] 1]
    lassign [dict get $place $name] x y
    lassign [lindex $::areas($area) 0] x0 y0 x1 y1
    foreach box $::areas($area) {
      lassign $box bx0 by0 bx1 by1
      if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
        lassign $box x0 y0 x1 y1
      }
    }
    set step [expr {10.0 * ($round + 1)}]
    set x [expr {min(max($x, $x0 + $step), $x1 - $step)}]
    set y [expr {min(max($y, $y0 + $step), $y1 - $step)}]
    dict set place $name [list $x $y]
    place_at [$block findInst $name] $x $y
  }
  puts "insert: [llength $outside] cells outside their areas placed again"
  legalize_changed $block $changed
}
foreach name $outside {
  puts "insert: $name lies outside its area [lindex [dict get $new_cells $name] 1]"
}
if {[llength $outside]} {
  error "insert: [llength $outside] cells outside their areas"
}

# Take scan_en from the nearest leaf of its buffer tree
connect_scan_enable $flops

# Trace the chains and stitch each new flop into one
set length [stitch_flops $flops [trace_chains $flops]]

# Write the changes
set file [open $::env(CHANGES_FILE) w]
foreach entry $added {
  puts $file [list [lindex $entry 0] added [lindex $entry 1]]
}
foreach entry $removed {
  puts $file [list [lindex $entry 0] removed [lindex $entry 1]]
}
close $file
set lengths [dict values $length]
puts [format "insert: %d cells added, %d removed, %d flops clocked from %d leaves and stitched, chains %d to %d flops" \
  [llength $added] [llength $removed] [llength $flops] [dict size $clocked] [tcl::mathfunc::min {*}$lengths] \
  [tcl::mathfunc::max {*}$lengths]]
write_db $::env(OUT_DB)
