# Revision B1 fix: spare connections

read_db $::env(START_DB)
set block [ord::get_db_block]

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc fail {message} {
  puts "fix: ERROR $message"
  exit 1
}

# Read the connection list
set rows {}
set stream [open $::env(CONNECTIONS) r]
set number 0
while {[gets $stream line] >= 0} {
  incr number
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 3} {
    fail "connection list line $number does not parse: [llength $fields] tab-separated fields, 3 expected"
  }
  lappend rows [list $number {*}$fields]
}
close $stream
puts "fix: [llength $rows] connections read from $::env(CONNECTIONS)"

# Count cells before the change
set before {}
foreach inst [$block getInsts] {
  lappend before "[$inst getName] [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]"
}

# Accept only nets without met4 or via3 wiring, since every changed net is
# routed again whole and those masks are held
proc upper_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set found {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layers {}
      if {$via ne "NULL"} {
        foreach box [$via getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      } else {
        foreach box [[$shape getVia] getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {$layer in {met4 via3 via4 met5}} {
        lappend found $layer
      }
    }
  }
  lsort -unique $found
}

# Move each listed pin to its net. The spares are dont_touch, which is
# lifted for the change and set again after it.
set changed {}
set created {}
set held {}
foreach row $rows {
  lassign $row number inst_name pin_name net_name
  set inst [$block findInst [escaped $inst_name]]
  if {$inst eq "NULL"} {
    fail "line $number: no instance $inst_name"
  }
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    fail "line $number: $inst_name has no pin $pin_name"
  }
  set net [$block findNet [escaped $net_name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [escaped $net_name]]
    lappend created $net_name
  }
  set old [$iterm getNet]
  foreach touched [list $old $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      lappend held $touched
      $touched setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    if {[$old getName] eq [$net getName]} {
      fail "line $number: $inst_name/$pin_name is on $net_name already"
    }
    if {[$old getSigType] in {POWER GROUND}} {
      fail "line $number: $inst_name/$pin_name is a supply pin"
    }
    lappend changed [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend changed [$net getName]
}
set changed [lsort -unique $changed]
foreach object [lsort -unique $held] {
  $object setDoNotTouch 1
}

# Hold every changed net to the routing layers below met4
set refused 0
foreach name $changed {
  set layers [upper_wiring [$block findNet $name]]
  if {[llength $layers]} {
    puts "fix: ERROR $name has [join $layers {, }] wiring in the start layout"
    incr refused
  }
}
if {$refused} {
  fail "$refused changed nets have wiring above met3"
}

# Unroute the changed nets, which the held-mask step routes again
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    fail "changed net $name is left with $pins pins"
  }
  puts [format "fix: changed net %-48s %3d pins" $name $pins]
}

# Hold every cell to its master, place and orientation
set after {}
foreach inst [$block getInsts] {
  lappend after "[$inst getName] [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]"
}
if {$before ne $after} {
  fail "the instances changed"
}
puts "fix: [llength $after] instances held, [llength $created] nets created, [llength $changed] nets changed"

set stream [open $::env(CHANGED_NETS) w]
puts $stream [join $changed "\n"]
close $stream

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
