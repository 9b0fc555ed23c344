# ECO cell lists

set ::eco(dir) [file dirname [info script]]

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
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
