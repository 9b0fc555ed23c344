# Routing usage in the SRAM channels

# The global router keeps, for each gcell and layer, the tracks that the
# layer offers across the gcell's edge and how many of them its wires, the
# blockages and the layer's reserve take. DB_FILE is a database saved after
# global routing.
read_db $::env(DB_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "channel_usage: $::env(DB_FILE) holds no global routing grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers {met1 met2 met3 met4}

# Find the SRAM pairs by lane
set srams [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {u_lane\\?\[(\d)\\?\][./]u_(state|param)_ram} [$inst getName] -> lane kind]} {
    error "channel_usage: [$inst getName] is no lane's SRAM"
  }
  dict set srams $lane $kind [$inst getBBox]
}
if {[dict size $srams] != 4} {
  error "channel_usage: found SRAMs of [dict size $srams] lanes, expected 4"
}

# Gcell indices whose centre lies inside a box
proc cells_inside {edges low high} {
  set inside {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set centre [expr {([lindex $edges $i] + [lindex $edges [expr {$i + 1}]]) / 2.0}]
    if {$centre > $low && $centre < $high} {
      lappend inside $i
    }
  }
  return $inside
}

# Report each channel between a lane's SRAMs, over the SRAMs' height
set full_total 0
dict for {lane pair} [lsort -stride 2 -integer [dict get $srams]] {
  set state [dict get $pair state]
  set param [dict get $pair param]
  set columns [cells_inside $grid_x [$state xMax] [$param xMin]]
  set rows [cells_inside $grid_y [$state yMin] [$state yMax]]
  if {![llength $columns] || ![llength $rows]} {
    error "channel_usage: lane $lane has no gcell between its SRAMs"
  }
  foreach name $layers {
    set layer [$tech findLayer $name]
    set worst -1.0
    set least_spare 1e9
    set full 0
    set count 0
    set used 0.0
    set offered 0.0
    foreach column $columns {
      foreach row $rows {
        set capacity [$grid getCapacity $layer $column $row]
        set usage [$grid getUsage $layer $column $row]
        incr count
        set used [expr {$used + $usage}]
        set offered [expr {$offered + $capacity}]
        if {$capacity <= 0} {
          continue
        }
        set share [expr {double($usage) / $capacity}]
        if {$share > $worst} {
          set worst $share
          set at [format "(%.1f, %.1f)" [expr {double([lindex $grid_x $column]) / $dbu}] \
            [expr {double([lindex $grid_y $row]) / $dbu}]]
          set worst_text [format "%d/%d" [expr {int($usage)}] [expr {int($capacity)}]]
        }
        set least_spare [expr {min($least_spare, $capacity - $usage)}]
        if {$usage >= $capacity} {
          incr full
        }
      }
    }
    incr full_total $full
    puts [format "channel_usage: lane %d %s worst %s (%.0f%%) at %s, least spare %d tracks, %d of %d gcells full, mean %.0f%%" \
      $lane $name $worst_text [expr {100 * $worst}] $at [expr {int($least_spare)}] $full $count \
      [expr {100 * $used / max($offered, 1)}]]
  }
}
puts "channel_usage: $full_total gcell edges in the channels have no spare track"

# Write every gcell's usage for the map
if {[info exists ::env(USAGE_FILE)]} {
  set file [open $::env(USAGE_FILE) w]
  foreach name $layers {
    set layer [$tech findLayer $name]
    for {set row 0} {$row < [llength $grid_y] - 1} {incr row} {
      set line [list $name $row]
      for {set column 0} {$column < [llength $grid_x] - 1} {incr column} {
        lappend line "[expr {int([$grid getUsage $layer $column $row])}]/[expr {int([$grid getCapacity $layer $column $row])}]"
      }
      puts $file [join $line " "]
    }
  }
  close $file
  puts "channel_usage: wrote $::env(USAGE_FILE)"
}
