# Banned cells replaced in place

source [file join [file dirname [info script]] cells.tcl]

read_db $::env(DB_FILE)
set db [ord::get_db]
set block [ord::get_db_block]
set ::eco(banned) [read_cell_list $::env(BANNED_CELLS)]

proc allowed_master {db name} {
  set master [$db findMaster $name]
  if {$master eq "NULL" || [is_banned $name]} {
    error "replace: $name is not an allowed cell of the libraries"
  }
  return $master
}

proc place_at {inst location orient} {
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# Take out the fill, which the route stage puts back
remove_fillers

# Replace each banned instance
# A drive-1 AOI or OAI and the smallest clock buffer or inverter take the
# next allowed drive of their family, with the same lower left corner. A
# 3-input XOR or XNOR becomes a 2-input XOR of A and B and, under the old name
# and on the old output net, a 2-input XOR or XNOR of that and C. C is the
# fast input of the 3-input cell, so synthesis gave it the latest signal.
set changed {}
set replaced {}
set split 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_banned $master_name]} {
    continue
  }
  set name [$inst getName]
  set class [banned_class $master_name]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  if {$class in {aoi4 clock}} {
    regexp {^(.*_)(\d+)$} $master_name -> family drive
    set larger ""
    foreach size {2 4 8 12 16} {
      if {$size > $drive && ![is_banned $family$size] && [$db findMaster $family$size] ne "NULL"} {
        set larger $family$size
        break
      }
    }
    if {$larger eq ""} {
      error "replace: no allowed larger drive for $name ($master_name)"
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster [allowed_master $db $larger]]} {
      error "replace: $name could not take $larger"
    }
    $inst setLocation {*}$location
    $inst setDoNotTouch $touch
    lappend replaced [list $name $master_name $larger]
    dict set changed $name 1
  } elseif {$class eq "xor3"} {
    regexp {^(.*)__x(n?)or3_(\d+)$} $master_name -> library inverted drive
    foreach pin {A B C X} {
      set nets($pin) [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set first_master ${library}__xor2_$drive
    set first_name eco_xor_$split
    set first [odb::dbInst_create $block [allowed_master $db $first_master] $first_name]
    set middle [odb::dbNet_create $block ${first_name}_out]
    [$first findITerm A] connect $nets(A)
    [$first findITerm B] connect $nets(B)
    [$first findITerm X] connect $middle
    place_at $first $location $orient

    set last_master [expr {$inverted eq "n" ? "${library}__xnor2_$drive" : "${library}__xor2_$drive"}]
    set last [odb::dbInst_create $block [allowed_master $db $last_master] $name]
    [$last findITerm A] connect $middle
    [$last findITerm B] connect $nets(C)
    [$last findITerm [expr {$inverted eq "n" ? "Y" : "X"}]] connect $nets(X)
    place_at $last $location $orient

    lappend replaced [list $name $master_name $last_master] [list $first_name added $first_master]
    dict set changed $name 1
    dict set changed $first_name 1
    incr split
  } else {
    error "replace: no rule for $name ($master_name)"
  }
}
global_connect

# Legalize the new and resized cells alone, noting where they stood
set before {}
dict for {name change} $changed {
  dict set before $name [[$block findInst $name] getLocation]
}
legalize_changed $block $changed

# Measure how far the new and resized cells moved
set moved 0
set farthest 0.0
set dbu [$block getDbUnitsPerMicron]
dict for {name location} $before {
  lassign $location x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  if {$distance > 0} {
    incr moved
    set farthest [expr {max($farthest, $distance)}]
  }
}

# Write the changes
set file [open $::env(CHANGES_FILE) w]
puts $file [join $replaced "\n"]
close $file
set kinds {}
foreach entry $replaced {
  dict incr kinds "[lindex $entry 1] -> [lindex $entry 2]"
}
dict for {kind number} $kinds {
  puts [format "replace: %5d %s" $number $kind]
}
puts [format "replace: %d banned instances replaced, %d cells added, %d of the new and resized cells moved, farthest %.2f um" \
  [expr {[llength $replaced] - $split}] $split $moved $farthest]
write_db $::env(OUT_DB)
