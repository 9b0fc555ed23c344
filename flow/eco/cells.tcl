# ECO cell lists

set ::eco(dir) [file dirname [info script]]

# The tie cell that flow/tie_padding.tcl pads
set ::eco(tie_master) sky130_fd_sc_hd__conb_1

proc read_cell_list {path} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set name [string trim [lindex [split $line "#"] 0]]
    if {$name ne ""} {
      lappend names $name
    }
  }
  close $file
  if {![llength $names]} {
    error "$path names no cell"
  }
  return $names
}

proc is_banned {master_name} {
  foreach pattern $::eco(banned) {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

# The kit update's three classes
proc banned_class {master_name} {
  if {[regexp {__x(n)?or3_\d+$} $master_name]} {
    return xor3
  } elseif {[regexp {__clk(buf|inv)_\d+$} $master_name]} {
    return clock
  } elseif {[regexp {__[ao][0-9b]+(oi|ai)_\d+$} $master_name]} {
    return aoi4
  }
  return other
}

# Taps, fill and antenna diodes hold no logic
proc is_physical {master} {
  set type [$master getType]
  return [expr {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]}]
}

# Master, place and signal pins of an instance, as the route stage compares them
proc instance_entry {inst} {
  lassign [$inst getLocation] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  return [list [[$inst getMaster] getName] $x $y [$inst getOrient] [lsort $pins]]
}

# Legalize the new and resized cells alone
# Every other placed cell is locked while the legalizer runs, so that it
# stays where it is, and is placed again after it.
proc legalize_changed {block changed} {
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source [file join $::eco(dir) .. tie_padding.tcl]

  # A stage may pad the cells it legalizes by some sites on each side. The
  # ties are locked here, and the legalizer keeps a locked cell's padding clear
  # of nothing, so only the moving cell's own padding keeps it off a tie.
  set padded {}
  if {[info exists ::env(PAD_CHANGED)] && $::env(PAD_CHANGED)} {
    set padded [lmap name [dict keys $changed] {expr {[$block findInst $name] ne "NULL" ? [$block findInst $name] : [continue]}}]
    if {[llength $padded]} {
      set_placement_padding -instances $padded -left $::env(PAD_CHANGED) -right $::env(PAD_CHANGED)
    }
  }
  detailed_placement
  if {[llength $padded]} {
    set_placement_padding -instances $padded -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_changed_placement $block [dict keys $changed]
}

# Check the placement
# The padding comes off before the placement check, which would otherwise
# judge every frozen cell by it too: the frozen flow's antenna repair can
# leave a diode inside a tie cell's padding, which is no fault of the ECO.
# The hazard that the padding guards against is then checked on the cells
# that the ECO placed.
proc check_changed_placement {block names} {
  set_placement_padding -masters $::eco(tie_master) -left 0 -right 0
  check_placement -verbose
  set faults [tie_neighbours $block $names]
  foreach fault $faults {
    puts "eco: $fault"
  }
  if {[llength $faults]} {
    error "eco: [llength $faults] placed cells abut a $::eco(tie_master)"
  }
  puts "eco: [llength $names] placed cells checked, none abuts a $::eco(tie_master)"
}

# Placed cells beside a tie cell
# The cells named that lie in a tie cell's row with less than one site
# between them and the tie, which the padding forbids
proc tie_neighbours {block names} {
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set dbu [$block getDbUnitsPerMicron]

  # Index the ties by row
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::eco(tie_master)} {
      set box [$inst getBBox]
      dict lappend ties [$box yMin] [list [$inst getName] [$box xMin] [$box xMax]]
    }
  }

  # Measure each placed cell's gap to the ties of its rows
  set faults {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      if {![dict exists $ties $y]} {
        continue
      }
      foreach tie [dict get $ties $y] {
        lassign $tie tie_name left right
        if {$tie_name eq $name} {
          continue
        }
        set gap [expr {max($left - [$box xMax], [$box xMin] - $right)}]
        if {$gap < $site_width} {
          lappend faults [format "%s (%s) is %d sites from tie %s at (%.2f, %.2f) um" $name \
            [[$inst getMaster] getName] [expr {$gap / $site_width}] $tie_name \
            [expr {double($left) / $dbu}] [expr {double($y) / $dbu}]]
        }
      }
    }
  }
  return $faults
}
