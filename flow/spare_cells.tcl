# Spare cells

source $::env(FLOORPLAN_GEOMETRY)
read_db $::env(DB_FILE)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Contents of a group, with the tie cell in the middle
set prefix sky130_fd_sc_hd__
set group_cells {
  nand0 nand2_2 nor0 nor2_2 aoi a21oi_2 mux mux2_2 inv0 inv_2 flop sdfrtp_1
  tie conb_1
  buf buf_2 inv1 inv_2 oai o21ai_2 nor1 nor2_2 nand1 nand2_2
}
set tie_high_pins {RESET_B}

# Reject a barred master
set barred {}
if {[info exists ::env(BANNED_CELLS)]} {
  set file [open $::env(BANNED_CELLS)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(sky130_\w+)} $line -> name]} {
      lappend barred $name
    }
  }
  close $file
}
foreach {role cell} $group_cells {
  if {"$prefix$cell" in $barred || "$prefix$cell" in $::env(DONT_USE_CELLS)} {
    error "spare_cells: $prefix$cell is barred"
  }
  if {[$db findMaster $prefix$cell] eq "NULL"} {
    error "spare_cells: no master $prefix$cell"
  }
}

# Placed cells of each row, as site intervals
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc occupied_in {row} {
  set box [$row getBBox]
  set intervals {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set ibox [$inst getBBox]
    if {[$ibox yMax] <= [$box yMin] || [$ibox yMin] >= [$box yMax]} {
      continue
    }
    lappend intervals [list [$ibox xMin] [$ibox xMax]]
  }
  return [lsort -integer -index 0 $intervals]
}

# Place a group left to right from x, skipping placed cells, one site free
# on both sides of the tie cell
proc place_group {row x_start cells} {
  set box [$row getBBox]
  set origin [$box xMin]
  set intervals [occupied_in $row]
  set cursor [expr {$origin + (($x_start - $origin) / $::site_width) * $::site_width}]
  set places {}
  foreach {role master} $cells {
    set width [$master getWidth]
    set gap [expr {$role eq "tie" ? $::site_width : 0}]
    set x [expr {$cursor + $gap}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach interval $intervals {
        lassign $interval left right
        if {$x - $gap < $right && $x + $width + $gap > $left} {
          set x [expr {$right + $gap}]
          set moved 1
        }
      }
    }
    if {$x + $width + $gap > [$box xMax]} {
      return {}
    }
    lappend places $role $x
    lappend intervals [list [expr {$x - $gap}] [expr {$x + $width + $gap}]]
    set cursor [expr {$x + $width + $gap}]
  }
  return $places
}

# Rows nearest the site first
proc rows_near {x y} {
  set candidates {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend candidates [list [expr {abs($centre - $y)}] $row]
  }
  return [lmap item [lsort -integer -index 0 $candidates] {lindex $item 1}]
}

set cells {}
set width 0
foreach {role cell} $group_cells {
  set master [$db findMaster $prefix$cell]
  lappend cells $role $master
  incr width [$master getWidth]
}

# Create and place the groups
set list_file [open $::env(SPARE_LIST) w]
puts $list_file "# Spare cells of revision B, written by flow/spare_cells.tcl: name, master, x, y (um), orientation, group"
set group 0
set total 0
foreach {area x_um y_um} $::floorplan(spare_sites) {
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set places {}
  foreach row [lrange [rows_near $x $y] 0 7] {
    set places [place_group $row [expr {$x - $width / 2}] $cells]
    if {[llength $places]} {
      break
    }
  }
  if {![llength $places]} {
    error "spare_cells: no row near $x_um $y_um holds a group"
  }
  set name [format "spare_%03d" $group]
  set low [odb::dbNet_create $block "${name}_lo"]
  set high [odb::dbNet_create $block "${name}_hi"]
  set row_box [$row getBBox]
  foreach {role master} $cells {
    set inst [odb::dbInst_create $block $master "${name}_$role"]
    $inst setOrient [$row getOrient]
    $inst setLocation [dict get $places $role] [$row_box yMin]
    $inst setPlacementStatus FIRM
    if {$role eq "tie"} {
      [$inst findITerm LO] connect $low
      [$inst findITerm HI] connect $high
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {$role ne "tie" && [$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        $iterm connect [expr {[$mterm getName] in $tie_high_pins ? $high : $low}]
      }
    }

    # Keep repair off every spare but the flop, which the tree builder
    # refuses to meet held; the step after the clock tree holds it
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
    lassign [$inst getOrigin] ox oy
    puts $list_file [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" [$inst getName] [$master getName] \
      [expr {double($ox) / $dbu}] [expr {double($oy) / $dbu}] [$inst getOrient] $name]
    incr total
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  puts [format "spare_cells: %s in %-12s at %9.3f %9.3f" $name $area \
    [expr {double([dict get $places nand0]) / $dbu}] [expr {double([$row_box yMin]) / $dbu}]]
  incr group
}
close $list_file
global_connect
puts "spare_cells: $total spare cells in $group groups"
write_db $::env(OUT_DB)
