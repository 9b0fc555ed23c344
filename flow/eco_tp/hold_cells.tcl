# Start's cells held through routing

source [file join [file dirname [info script]] .. eco cells.tcl]

read_db $::env(DB_FILE)
set block [ord::get_db_block]

# Lock the start's cells
# The router's antenna repair shifts neighbouring cells by a site to make room
# for its diodes. The start's cells are locked while it runs, so that the
# stage moves none of them, and placed again after it.
if {$::env(HOLD) eq "lock"} {
  set start {}
  set file [open $::env(CONNECTIONS_FILE)]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 6} {
      dict set start [lindex $line 0] 1
    }
  }
  close $file
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  set file [open $::env(LOCKED_FILE) w]
  puts $file [join $locked "\n"]
  close $file
  puts "hold_cells: [llength $locked] of the start's cells locked"
  write_db $::env(OUT_DB)
  exit
}

# Place the locked cells again and write the layout
set count 0
set file [open $::env(LOCKED_FILE)]
foreach name [split [read $file] "\n"] {
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getPlacementStatus] ne "LOCKED"} {
    error "hold_cells: $name is no longer a locked cell"
  }
  $inst setPlacementStatus PLACED
  incr count
}
close $file
puts "hold_cells: $count cells placed again"
write_db $::env(OUT_DB)
write_def $::env(DEF_FILE)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[is_physical $master]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
