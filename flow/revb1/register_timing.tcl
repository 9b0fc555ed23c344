# Register pin timing at one mode and corner

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Write arrival, slew and slacks of each register's clock and data pins
set stream [open $::env(OUT_FILE) w]
puts $stream [join {register pin arrival_max arrival_min slew_max hold_slack setup_slack} "\t"]
set count 0
foreach inst [get_cells -hierarchical *] {
  set name [get_full_name $inst]
  if {[get_pins -quiet "$name/CLK"] eq ""} continue
  foreach pin_name {CLK D DE SCD SCE} {
    set pin [get_pins -quiet "$name/$pin_name"]
    if {$pin eq ""} continue
    set row [list $name $pin_name]
    foreach property {arrival_max_rise arrival_min_rise slew_max slack_min slack_max} {
      lappend row [get_property $pin $property]
    }
    puts $stream [join $row "\t"]
  }
  incr count
}
close $stream
puts "register_timing: $::env(SIGNOFF_MODE) $::env(CORNER): $count clocked cells written to $::env(OUT_FILE)"
