# Netlist of a layout stage

read_db $::env(DB_FILE)

# Leave out taps, fill and antenna diodes, which hold no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}
puts "Leaving out [llength $physical] masters without logic"

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
puts "Wrote $::env(NETLIST_FILE)"
