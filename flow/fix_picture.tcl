# Picture of a metal-only fix

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Draw the layout alone, as flow/save_image.tcl does, when no nets are named
if {![info exists ::env(NET_FILE)]} {
  save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Layers/met1 false} -display_option {Layers/met4 false} -display_option {Layers/met5 false} \
    $::env(IMAGE_FILE)
  puts "fix_picture: layout of $::env(DEF_FILE) drawn to $::env(IMAGE_FILE)"
  exit
}

# Read the nets to draw, with the names that the DEF gives them
set drawn {}
set stream [open $::env(NET_FILE) r]
foreach name [split [string trim [read $stream]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "fix_picture: ERROR no net $name in $::env(DEF_FILE)"
    exit 1
  }
  if {[$net getWire] eq "NULL"} {
    puts "fix_picture: ERROR net $name has no wiring in $::env(DEF_FILE)"
    exit 1
  }
  dict set drawn $name 1
}
close $stream

# Take the wiring off every other net
set removed 0
foreach net [$block getNets] {
  if {[dict exists $drawn [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}

# Draw the wires alone, with the cells, rails and straps hidden
save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Instances/* false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
puts "fix_picture: [dict size $drawn] nets of $::env(NET_FILE) drawn to $::env(IMAGE_FILE),\
  wiring of $removed others left out"
