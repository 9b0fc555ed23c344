# New cells and their scan chains

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL" || [is_banned $name]} {
    error "insert: $name is not an allowed cell of the libraries"
  }
  return $master
}

proc location_um {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc place_at {inst x y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $::dbu - $width / 2.0)}] [expr {round($y * $::dbu - $height / 2.0)}]
  $inst setPlacementStatus PLACED
}

proc read_lines {path} {
  set lines {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend lines $line
    }
  }
  close $file
  return $lines
}

# Areas
# Each stage sets ::areas(NAME) to the boxes, in um, that its cells may take.
proc clamp {area x y} {
  set best {}
  set best_distance inf
  foreach box $::areas($area) {
    lassign $box x0 y0 x1 y1
    if {$y1 - $y0 < 3.0} {
      continue
    }
    set cx [expr {min(max($x, $x0 + 2.0), $x1 - 2.0)}]
    set cy [expr {min(max($y, $y0 + 1.5), $y1 - 1.5)}]
    set d [distance [list $x $y] [list $cx $cy]]
    if {$d < $best_distance} {
      set best_distance $d
      set best [list $cx $cy]
    }
  }
  return $best
}

proc inside_area {area inst} {
  set box [$inst getBBox]
  foreach area_box $::areas($area) {
    lassign $area_box x0 y0 x1 y1
    if {[$box xMin] >= $x0 * $::dbu && [$box xMax] <= $x1 * $::dbu && [$box yMin] >= $y0 * $::dbu
        && [$box yMax] <= $y1 * $::dbu} {
      return 1
    }
  }
  return 0
}

# Take scan_en from the nearest leaf of its buffer tree
# The flops are a list whose entries start with the instance.
proc connect_scan_enable {flops} {
  set scan_leaves {}
  set scan_largest 0
  set pending [list [[$::block findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set sinks [sinks_of $net]
    set loads 0
    foreach iterm $sinks {
      set master [[$iterm getInst] getMaster]
      if {[regexp {__(buf|inv|bufinv|bufbuf)_\d+$} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
        incr loads
      }
    }
    if {$loads} {
      dict set scan_leaves [$net getName] [list $loads [location_um [[driver_of $net] getInst]]]
      set scan_largest [expr {max($scan_largest, [llength $sinks])}]
    }
  }
  foreach entry $flops {
    set inst [lindex $entry 0]
    set here [location_um $inst]
    set best ""
    set best_distance inf
    dict for {net_name leaf} $scan_leaves {
      lassign $leaf loads place
      if {[llength [sinks_of [$::block findNet $net_name]]] >= $scan_largest} {
        continue
      }
      if {[distance $here $place] < $best_distance} {
        set best_distance [distance $here $place]
        set best $net_name
      }
    }
    if {$best eq ""} {
      error "insert: no scan_en net can take [$inst getName]"
    }
    [$inst findITerm SCE] connect [$::block findNet $best]
  }
}

# Trace the chains
# Each flop's scan input is followed back through buffers and inverters to
# the flop, lock-up latch or port that feeds it. The new flops are left out.
# Returns a dict of each element's successor (next), the chain of each
# element (chain_of) and the flops in each chain (length).
set ::repeaters {__(buf|inv|clkbuf|clkinv|clkinvlp|bufinv|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$}

proc scan_source {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
      }
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $::repeaters $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list inst [$inst getName]]
  }
}

proc trace_chains {flops} {
  set next {}
  set is_new {}
  foreach entry $flops {
    dict set is_new [[lindex $entry 0] getName] 1
  }
  foreach inst [$::block getInsts] {
    if {[dict exists $is_new [$inst getName]]} {
      continue
    }
    foreach pin {SCD D} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      if {$pin eq "D" && ![string match scan_lockup_* [$inst getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set source [scan_source $net]
      if {[llength $source]} {
        dict set next [lindex $source 1] [$inst getName]
      }
    }
  }
  set chain_of {}
  set length {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set element "scan_in\[$chain\]"
    set flops_in 0
    while {[dict exists $next $element]} {
      set element [dict get $next $element]
      dict set chain_of $element $chain
      if {![string match scan_lockup_* $element]} {
        incr flops_in
      }
    }
    dict set length $chain $flops_in
  }
  puts "insert: chain lengths before [dict values $length]"
  return [dict create next $next chain_of $chain_of length $length]
}

# Stitch each new flop into a chain
# A flop goes between two flops of the core's clock, never next to a lock-up
# latch or a reference flop, on the link that its detour lengthens least.
# The chains are filled to an even length, so the pairs of flop and chain
# are taken cheapest first, each chain up to its share. Returns the chain
# lengths after.
proc best_link {here chain_links used} {
  set best {}
  set best_cost inf
  foreach link $chain_links {
    lassign $link from to from_place to_place
    if {[dict exists $used $to]} {
      continue
    }
    set cost [expr {[distance $from_place $here] + [distance $here $to_place] - [distance $from_place $to_place]}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $link
    }
  }
  return [list $best $best_cost]
}

proc stitch_flops {flops chains} {
  set next [dict get $chains next]
  set chain_of [dict get $chains chain_of]
  set length [dict get $chains length]

  # Gather the links that may take a flop
  set total [expr {[tcl::mathop::+ {*}[dict values $length]] + [llength $flops]}]
  set cap [expr {($total + 7) / 8}]
  set links {}
  dict for {from to} $next {
    if {[string match scan_in* $from] || [string match scan_lockup_* $from] || [string match scan_lockup_* $to]
        || ![dict exists $chain_of $to]} {
      continue
    }
    set from_inst [$::block findInst $from]
    set to_inst [$::block findInst $to]
    set reference 0
    foreach inst [list $from_inst $to_inst] {
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
        set reference 1
        continue
      }
      set clock [$clock_pin getNet]
      if {$clock eq "NULL" || [string match *reference* [$clock getName]] || [string match *ref_clk* [$clock getName]]} {
        set reference 1
      }
    }
    if {!$reference} {
      dict lappend links [dict get $chain_of $to] [list $from $to [location_um $from_inst] [location_um $to_inst]]
    }
  }

  # Price every pair of flop and chain
  set used {}
  set pairs {}
  foreach entry $flops {
    set inst [lindex $entry 0]
    dict for {chain chain_links} $links {
      lassign [best_link [location_um $inst] $chain_links $used] link cost
      lappend pairs [list $cost [$inst getName] $chain]
    }
  }

  # Stitch the cheapest first
  set done {}
  set stitched 0
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair _ name chain
    if {[dict exists $done $name] || [dict get $length $chain] >= $cap} {
      continue
    }
    set inst [$::block findInst $name]
    lassign [best_link [location_um $inst] [dict get $links $chain] $used] link cost
    if {![llength $link]} {
      continue
    }
    lassign $link from to
    set to_inst [$::block findInst $to]
    set scan_input [$to_inst findITerm SCD]
    set feed [$scan_input getNet]
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
      error "insert: $name has no net on Q"
    }
    [$inst findITerm SCD] connect $feed
    $scan_input disconnect
    $scan_input connect $output
    dict set used $to 1
    dict set done $name 1
    dict incr length $chain
    incr stitched
    puts [format "insert: %s stitched into chain %d before %s (detour %.1f um)" $name $chain $to $cost]
  }
  if {$stitched != [llength $flops]} {
    error "insert: [expr {[llength $flops] - $stitched}] new flops found no chain link"
  }
  puts "insert: chain lengths after [dict values $length]"
  return $length
}
