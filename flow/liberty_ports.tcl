# Ports of a timing view

read_liberty $::env(LIBERTY_FILE)

set cells [get_lib_cells */$::env(DESIGN_NAME)]
if {[llength $cells] != 1} {
  puts "liberty_ports: [llength $cells] cells named $::env(DESIGN_NAME)"
  exit 1
}
set cell [lindex $cells 0]
puts "cell [get_full_name $cell]"

# List buses and their bits alike; the caller sorts them apart
foreach pin [get_lib_pins -of_objects $cell] {
  puts "port [get_name $pin] [get_property $pin direction]"
}
