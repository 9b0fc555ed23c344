# SRAM placement and placement regions

# Revision B reads its own geometry
if {[info exists ::env(FLOORPLAN_GEOMETRY)]} {
  source $::env(FLOORPLAN_GEOMETRY)
} else {
  source [file join [file dirname [info script]] floorplan.tcl]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::floorplan(halo)

# Find the SRAMs by master and lane
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::floorplan(sram_master)} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_lane\\?\[(\d)\\?\][./]u_(state|param)_ram[./]} $name -> lane kind]} {
    error "macro_place: $name is no lane's state or parameter SRAM"
  }
  lassign $::floorplan(lane$lane,$kind) x y
  set orientation $::floorplan(orientation)
  if {[info exists ::floorplan($kind,orientation)]} {
    set orientation $::floorplan($kind,orientation)
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM

  # Keep rows and cells out of the halo
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu - $halo}]
  set y0 [expr {double([$box yMin]) / $dbu - $halo}]
  set x1 [expr {double([$box xMax]) / $dbu + $halo}]
  set y1 [expr {double([$box yMax]) / $dbu + $halo}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
  puts [format "macro_place: %-34s lane %d %-5s at %8.3f %8.3f %s" $name $lane $kind $x $y $orientation]
  incr placed
}
if {$placed != 8} {
  error "macro_place: placed $placed SRAMs, expected 8"
}

# Keep cells out of the channels between the SRAMs
foreach box $::floorplan(keepouts) {
  create_blockage -region $box -soft
}

# Revision B cuts the rows out of the wire lanes beside the SRAMs, so that
# they take no cell, tap or rail
if {[info exists ::floorplan(wire_lanes)]} {
  set cut 0
  foreach box $::floorplan(wire_lanes) {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    foreach row [$block getRows] {
      set bbox [$row getBBox]
      if {[$bbox xMin] >= $x1 || [$bbox xMax] <= $x0 || [$bbox yMin] >= $y1 || [$bbox yMax] <= $y0} {
        continue
      }
      set site [$row getSite]
      set width [$site getWidth]
      set name [$row getName]
      lassign [$row getOrigin] origin_x origin_y
      set orient [$row getOrient]
      set left [expr {($x0 - $origin_x) / $width}]
      set right_x [expr {$origin_x + (($x1 - $origin_x + $width - 1) / $width) * $width}]
      set right [expr {([$bbox xMax] - $right_x) / $width}]
      odb::dbRow_destroy $row
      if {$left > 0} {
        odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left $width
      }
      if {$right > 0} {
        odb::dbRow_create $block ${name}_east $site $right_x $origin_y $orient HORIZONTAL $right $width
      }
      incr cut
    }
  }
  puts "macro_place: cut $cut rows out of the wire lanes"
}

# Cut the rows under the halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Remove the rows between the halos of each SRAM pair
# The channel between the SRAMs is for the wires that pass the pair. Without
# rows it takes no tap, fill, clock or repair cell and no rail, and the met4
# straps that cross it have no via stacks there.
set removed 0
foreach box $::floorplan(rowless) {
  lassign $box x0 y0 x1 y1
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox xMin] < round($x1 * $dbu) && [$bbox xMax] > round($x0 * $dbu) &&
        [$bbox yMin] < round($y1 * $dbu) && [$bbox yMax] > round($y0 * $dbu)} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
}
puts "macro_place: removed $removed row pieces between the SRAMs"

# Placement regions
# Only registers carry their unit's name in the flat netlist. Each other cell
# joins the region of the nearest register that it reaches over nets of a few
# pins, so that the logic stays with its registers. The regions steer global
# placement only and are taken out after it.
set regions [dict create]
dict for {name boxes} $::floorplan(regions) {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  dict set regions $name $region
}

set patterns {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend patterns lane${lane}_tree [format {^u_lane\\?\[%d\\?\]\.(u_tree|u_grant_stage)\.} $lane]
  lappend patterns lane$lane [format {^u_lane\\?\[%d\\?\]\.} $lane]
}
lappend patterns decoder {^(u_decoder|u_rtc|u_cell_timer|u_core_reset|u_ref_reset)\.}

proc is_free_cell {inst} {
  return [expr {[$inst isBlock] || [regexp {__s?dlclkp} [[$inst getMaster] getName]]}]
}

set owner [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[is_free_cell $inst]} {
    continue
  }
  foreach {name pattern} $patterns {
    if {[regexp $pattern [$inst getName]]} {
      dict set owner $inst $name
      lappend queue $inst
      break
    }
  }
}
set named [llength $queue]

for {set head 0} {$head < [llength $queue]} {incr head} {
  set inst [lindex $queue $head]
  set name [dict get $owner $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 24} {
      continue
    }
    foreach pin $pins {
      set other [$pin getInst]
      if {![dict exists $owner $other] && ![is_free_cell $other]} {
        dict set owner $other $name
        lappend queue $other
      }
    }
  }
}

set counts [dict create]
dict for {inst name} $owner {
  [dict get $regions $name] addInst $inst
  dict incr counts $name
}
dict for {name count} $counts {
  puts [format "macro_place: region %-10s %6d cells" $name $count]
}
puts "macro_place: $named cells placed in regions by name, [expr {[dict size $owner] - $named}] by their nets"
