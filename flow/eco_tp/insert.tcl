# SRAM test points on the routed ECO database

source [file join [file dirname [info script]] .. eco cells.tcl]
source [file join [file dirname [info script]] .. eco chains.tcl]
source $::env(FLOORPLAN_TCL)

read_db $::env(DB_FILE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::eco(banned) [read_cell_list $::env(BANNED_CELLS)]

proc mean_place {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [location_um [$iterm getInst]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# Take out the fill, which the route stage puts back
remove_fillers

# Allowed area of each lane
# Test point cells go into the lane's logic strip below its SRAMs or the rows
# above them, never into the west channel, the tree strip or the channel
# between the SRAMs, so a lane's area is its region without the SRAMs' rows.
set halo $::floorplan(halo)
set sram [$db findMaster $::floorplan(sram_master)]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
array set regions $::floorplan(regions)
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [lindex $regions(lane$lane) 0] x0 y0 x1 y1
  set bottom [expr {[lindex $::floorplan(lane$lane,state) 1] - $halo}]
  set top [expr {[lindex $::floorplan(lane$lane,state) 1] + $sram_height + $halo}]
  set areas($lane) [list [list $x0 $y0 $x1 $bottom] [list $x0 $top $x1 $y1]]
}

# Read the test point netlists
proc read_cells {path} {
  set cells [read_lines $path]
  if {![llength $cells]} {
    error "insert: $path holds no cell"
  }
  return $cells
}

set test_mode_net [[$block findBTerm test_mode] getNet]
set changed {}
set added {}
set flops {}
set tap_count 0
foreach {memory cells_file taps_order} $::env(TEST_POINTS) {
  set cells [read_cells $cells_file]
  for {set lane 0} {$lane < 4} {incr lane} {
    set prefix "u_lane\[$lane\].u_${memory}_ram"
    set macro [$block findInst [escaped "$prefix.u_macro"]]
    if {$macro eq "NULL"} {
      error "insert: no SRAM $prefix.u_macro"
    }

    # Find each tapped net and its driver
    set tap_net {}
    set tap_place {}
    set bit 0
    foreach pin $taps_order {
      set iterm [$macro findITerm $pin]
      if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
        error "insert: $prefix.u_macro/$pin has no net"
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        error "insert: net [$net getName] at $prefix.u_macro/$pin has no driver"
      }
      dict set tap_net $bit $net
      dict set tap_place $bit [location_um [$driver getInst]]
      incr bit
      incr tap_count
    }

    # Create the cells and their nets
    # Nets inside the test point keep the netlist's names under the
    # instance's path.
    set tp_path "$prefix.u_test_points"
    set nets {}
    set members {}
    foreach cell $cells {
      lassign $cell local master pins
      if {[regexp {^sky130_fd_sc_hd__(e?df\w+)$} $master -> flop]} {
        set master sky130_fd_sc_hd__s$flop
      }
      set name [escaped "$tp_path.$local"]
      if {[$block findInst $name] ne "NULL"} {
        error "insert: $name exists already"
      }
      set inst [odb::dbInst_create $block [find_master $master] $name]
      dict set changed $name 1
      lappend added [list $name $master $lane]
      dict set members $name [list $lane $pins]
      foreach entry $pins {
        lassign $entry pin kind ref
        if {$kind eq "net"} {
          if {![dict exists $nets $ref]} {
            set net_name [escaped "$tp_path.$ref"]
            if {[$block findNet $net_name] ne "NULL"} {
              error "insert: net $net_name exists already"
            }
            dict set nets $ref [odb::dbNet_create $block $net_name]
          }
          [$inst findITerm $pin] connect [dict get $nets $ref]
        } elseif {[lindex $ref 0] eq "taps"} {
          [$inst findITerm $pin] connect [dict get $tap_net [lindex $ref 1]]
        } elseif {[lindex $ref 0] eq "test_mode"} {
          lappend test_mode_pins($prefix) [$inst findITerm $pin]
        } elseif {[lindex $ref 0] eq "clk"} {
          lappend flops [list $inst $lane]
        } else {
          error "insert: $name/$pin is on port [lindex $ref 0]"
        }
      }
    }

    # Place the cells next to the taps' drivers
    # Each cell goes to the mean place of what it connects to, the drivers
    # fixed, in a few rounds, and then into the lane's area.
    set place {}
    set start [list 0.0 0.0]
    dict for {bit location} $tap_place {
      set start [list [expr {[lindex $start 0] + [lindex $location 0]}] [expr {[lindex $start 1] + [lindex $location 1]}]]
    }
    set start [list [expr {[lindex $start 0] / [dict size $tap_place]}] [expr {[lindex $start 1] / [dict size $tap_place]}]]
    dict for {name entry} $members {
      dict set place $name $start
    }
    set on_net {}
    dict for {name entry} $members {
      foreach pin_entry [lindex $entry 1] {
        lassign $pin_entry pin kind ref
        if {$kind eq "net"} {
          dict lappend on_net $ref $name
        }
      }
    }
    for {set round 0} {$round < 40} {incr round} {
      dict for {name entry} $members {
        set sx 0.0
        set sy 0.0
        set n 0
        foreach pin_entry [lindex $entry 1] {
          lassign $pin_entry pin kind ref
          if {$kind eq "port" && [lindex $ref 0] eq "taps"} {
            lassign [dict get $tap_place [lindex $ref 1]] px py
            set sx [expr {$sx + $::env(TAP_WEIGHT) * $px}]
            set sy [expr {$sy + $::env(TAP_WEIGHT) * $py}]
            incr n $::env(TAP_WEIGHT)
          } elseif {$kind eq "net"} {
            foreach other [dict get $on_net $ref] {
              if {$other ne $name} {
                lassign [dict get $place $other] px py
                set sx [expr {$sx + $px}]
                set sy [expr {$sy + $py}]
                incr n
              }
            }
          }
        }
        if {$n} {
          dict set place $name [list [expr {$sx / $n}] [expr {$sy / $n}]]
        }
      }
    }
    dict for {name location} $place {
      place_at [$block findInst $name] {*}[clamp $lane {*}$location]
    }

    # Buffer test_mode for the SRAM's gates
    set buffer_name [escaped "$tp_path.test_mode_buffer"]
    set buffer [odb::dbInst_create $block [find_master $::env(TEST_MODE_BUFFER)] $buffer_name]
    set buffered [odb::dbNet_create $block [escaped "$tp_path.test_mode_buffered"]]
    [$buffer findITerm A] connect $test_mode_net
    [$buffer findITerm X] connect $buffered
    set sx 0.0
    set sy 0.0
    foreach iterm $test_mode_pins($prefix) {
      $iterm connect $buffered
      lassign [dict get $place [[$iterm getInst] getName]] px py
      set sx [expr {$sx + $px}]
      set sy [expr {$sy + $py}]
    }
    set count [llength $test_mode_pins($prefix)]
    place_at $buffer {*}[clamp $lane [expr {$sx / $count}] [expr {$sy / $count}]]
    dict set changed $buffer_name 1
    lappend added [list $buffer_name $::env(TEST_MODE_BUFFER) $lane]
  }
}
puts "insert: [llength $added] cells added for $tap_count taps, [llength $flops] of them flops"

# Split the leaves that set the worst clock-pin slew
# A copy of the leaf buffer on the same input net takes the half of the
# sinks that lies farther from it, split across the longer side of their
# spread, and stands at their mean place.
set split_count 0
foreach leaf_name $::env(SPLIT_LEAVES) {
  set leaf [$block findNet $leaf_name]
  if {$leaf eq "NULL"} {
    error "insert: no leaf net $leaf_name"
  }
  set driver [driver_of $leaf]
  set driver_inst [$driver getInst]
  set input [[$driver_inst findITerm A] getNet]
  set sinks [sinks_of $leaf]
  set xs [lmap iterm $sinks {lindex [location_um [$iterm getInst]] 0}]
  set ys [lmap iterm $sinks {lindex [location_um [$iterm getInst]] 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set order [lsort -real -indices [expr {$axis ? $ys : $xs}]]
  set half [expr {[llength $sinks] / 2}]
  set low [lmap index [lrange $order 0 [expr {$half - 1}]] {lindex $sinks $index}]
  set high [lmap index [lrange $order $half end] {lindex $sinks $index}]
  set here [location_um $driver_inst]
  set moving [expr {[distance $here [mean_place $low]] > [distance $here [mean_place $high]] ? $low : $high}]
  regsub {^clknet_} $leaf_name {clknet_split_} new_net_name
  regsub {^clkbuf_} [$driver_inst getName] {clkbuf_split_} new_name
  set copy [odb::dbInst_create $block [$driver_inst getMaster] $new_name]
  set new_net [odb::dbNet_create $block $new_net_name]
  $new_net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm [[$driver getMTerm] getName]] connect $new_net
  foreach iterm $moving {
    $iterm disconnect
    $iterm connect $new_net
  }
  place_at $copy {*}[mean_place $moving]
  dict set changed $new_name 1
  lappend added [list $new_name [[$driver_inst getMaster] getName] leaf]
  puts "insert: leaf $leaf_name split, [llength $moving] of [llength $sinks] sinks to $new_name"
  incr split_count
}

# Clock each new flop from a leaf of its lane's tree
# A leaf takes a flop only while its sink count stays at or below the
# largest leaf of that tree had before the stage, and at most two new flops,
# and the flop then stands by the leaf's driver. Seven flops on one drive-8
# leaf took its clock-pin slew from 100 to 141 ps at tt, and two flops left
# where their XOR trees are still added up to 30 fF of leaf wire.
set leaves {}
set largest {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_clk_spine_lane(\d)_2_net$} [$net getName] -> lane]} {
    continue
  }
  set sinks [sinks_of $net]
  set driver_place [location_um [[driver_of $net] getInst]]
  dict set leaves [$net getName] [list $lane [llength $sinks] $driver_place]
  if {![dict exists $largest $lane] || [llength $sinks] > [dict get $largest $lane]} {
    dict set largest $lane [llength $sinks]
  }
}
set clocked {}
foreach entry $flops {
  lassign $entry inst lane
  set here [location_um $inst]
  set best ""
  set best_distance inf
  dict for {leaf_name leaf} $leaves {
    lassign $leaf leaf_lane count driver_place
    if {$leaf_lane != $lane || $count >= [dict get $largest $lane]
        || ([dict exists $clocked $leaf_name] && [dict get $clocked $leaf_name] >= $::env(LEAF_NEW_FLOPS))
        || [clamp $lane {*}$driver_place] ne $driver_place} {
      continue
    }
    if {[distance $here $driver_place] < $best_distance} {
      set best_distance [distance $here $driver_place]
      set best $leaf_name
    }
  }
  if {$best eq ""} {
    error "insert: no leaf of lane $lane's tree can take [$inst getName]"
  }
  [$inst findITerm CLK] connect [$block findNet $best]
  lassign [dict get $leaves $best] leaf_lane count driver_place
  dict set leaves $best [list $leaf_lane [expr {$count + 1}] $driver_place]
  dict incr clocked $best
  place_at $inst {*}$driver_place
  puts [format "insert: %s clocked from %s, %.1f um from its first place" [$inst getName] $best $best_distance]
}

# Legalize the new cells alone
global_connect
legalize_changed $block $changed

# Check where the test point cells landed
set outside 0
foreach entry $added {
  lassign $entry name master lane
  if {$lane ne "leaf" && ![inside_area $lane [$block findInst $name]]} {
    puts "insert: $name lies outside lane $lane's logic strip and the rows above its SRAMs"
    incr outside
  }
}
if {$outside} {
  error "insert: $outside test point cells outside their lane's area"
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
close $file
set lengths [dict values $length]
puts [format "insert: %d cells added, %d flops clocked from %d leaves and stitched, %d leaves split, chains %d to %d flops" \
  [llength $added] [llength $flops] [dict size $clocked] $split_count [tcl::mathfunc::min {*}$lengths] \
  [tcl::mathfunc::max {*}$lengths]]
write_db $::env(OUT_DB)
