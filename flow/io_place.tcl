# Pin placement

# Every signal pin stands where release 1.2 put it, whatever the floorplan
# inside, since the chip's top holds that release's abstract.
set reference [file join [file dirname [info script]] release_1_2 cell_scheduler.pins]
set block [ord::get_db_block]

# Read the reference pin order
set file [open $reference]
set rows {}
set supplies {}
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 7} {
    error "io_place: $reference line $number cannot be read: $line"
  }
  lassign $fields edge order name direction layer x y
  if {$edge eq "surface"} {
    lappend supplies $name
    continue
  }
  if {$edge ni {north east south west} || ![string is integer -strict $order]
      || ![string is double -strict $x] || ![string is double -strict $y]} {
    error "io_place: $reference line $number cannot be read: $line"
  }
  lappend rows [list $name $direction $layer $x $y]
}
close $file
puts "io_place: [llength $rows] signal pins and [llength $supplies] supplies in $reference"

# Match the design's ports to the reference, both ways
set listed [dict create]
foreach row $rows {
  dict set listed [lindex $row 0] $row
}
set faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $listed $name] && $name ni $supplies} {
    lappend faults "port $name is not in the reference"
  }
}
foreach row $rows {
  lassign $row name direction
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend faults "reference pin $name is no port of the design"
  } elseif {[string tolower [$bterm getIoType]] ne $direction} {
    lappend faults "port $name is [string tolower [$bterm getIoType]], the reference's is $direction"
  }
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "io_place:   $fault"
  }
  error "io_place: the design's ports and the reference pins differ"
}

# Place each pin at its reference centre and layer
foreach row $rows {
  lassign $row name direction layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Check that every port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $supplies && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "io_place: ports left unplaced: $unplaced"
}
puts "io_place: placed [llength $rows] ports"
