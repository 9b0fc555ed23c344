# Pin placement

source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set side_pitch $::floorplan(pin_pitch_side)
set south_pitch $::floorplan(pin_pitch_south)

# Order ports by name and bit
proc port_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [format "%s %05d" $base $bit]
  }
  return [format "%s %05d" $name 0]
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -command {apply {{a b} {string compare [port_key $a] [port_key $b]}}} $names]
}

proc place_column {names x y_top pitch} {
  set y $y_top
  foreach name $names {
    place_pin -pin_name $name -layer met3 -location [list $x $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

# Event and status ports on the west edge, beside the decoder
set west [concat [ports_matching {^evt_}] [ports_matching {^sts_}]]
set y_top [expr {$::floorplan(west_pins_y) + ([llength $west] - 1) * $side_pitch / 2.0}]
place_column $west 0 $y_top $side_pitch

# Grant and XOFF ports on the east edge, each lane beside its own band
for {set lane 0} {$lane < 4} {incr lane} {
  set names [list "grant_valid\[$lane\]"]
  for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
    lappend names "grant_flow\[$bit\]"
  }
  lappend names "xoff\[$lane\]"
  set y_top [expr {$::floorplan(lane$lane,pins_y) + ([llength $names] - 1) * $side_pitch / 2.0}]
  place_column $names $die_x1 $y_top $side_pitch
}

# Clock, resets and test ports on the south edge, clk at the foot of the clock spines
set x $::floorplan(clock_pin_x)
place_pin -pin_name clk -layer met2 -location [list $x 0] -force_to_die_boundary
foreach name {scan_en test_mode rst_n ref_rst_n ref_clk} {
  set x [expr {$x - $south_pitch}]
  place_pin -pin_name $name -layer met2 -location [list $x 0] -force_to_die_boundary
}

# Scan ports at the foot of their chain's column
set chain 0
foreach x $::floorplan(scan_columns) {
  place_pin -pin_name "scan_in\[$chain\]" -layer met2 \
    -location [list [expr {$x - $south_pitch / 2.0}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer met2 \
    -location [list [expr {$x + $south_pitch / 2.0}] 0] -force_to_die_boundary
  incr chain
}

# Every port must be placed here
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "io_place: ports left unplaced: $unplaced"
}
puts "io_place: placed [llength [$block getBTerms]] ports"
