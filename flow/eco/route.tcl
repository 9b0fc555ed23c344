# Incremental routing of the changed nets

source [file join [file dirname [info script]] cells.tcl]

read_db $::env(DB_FILE)
set block [ord::get_db_block]

# Read the frozen layout's instances, as the count stage wrote them
set frozen {}
set file [open $::env(CONNECTIONS_FILE)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 6} {
    dict set frozen [lindex $line 0] [lrange $line 1 end]
  }
}
close $file
if {![dict size $frozen]} {
  error "route: no instances in $::env(CONNECTIONS_FILE)"
}

proc pin_nets {pins} {
  return [lmap pin $pins {lindex [split $pin =] 1}]
}

# Find the nets whose pins changed or moved
# An instance that is new, resized or moved touches every net that it is on
# now and every net that it was on in the frozen layout. So does an instance
# that was removed. An instance that was only rewired touches the nets of its
# changed pins alone. Its other pins keep their shapes and wires, so a hold
# buffer at a flop's D input leaves the flop's clock net as the frozen layout
# routed it. The new, resized and moved instances and the diodes already
# there are noted for the placement check at the end.
set touched {}
set present {}
set placed {}
set diodes {}
foreach inst [$block getInsts] {
  if {[is_physical [$inst getMaster]]} {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      dict set diodes [$inst getName] 1
    }
    continue
  }
  set name [$inst getName]
  dict set present $name 1
  set now [instance_entry $inst]
  set pins [lindex $now 4]
  if {![dict exists $frozen $name]} {
    set nets [pin_nets $pins]
    lappend placed $name
  } elseif {[lrange [dict get $frozen $name] 0 3] ne [lrange $now 0 3]} {
    set nets [concat [pin_nets $pins] [pin_nets [lindex [dict get $frozen $name] 4]]]
    lappend placed $name
  } elseif {[set old_pins [lindex [dict get $frozen $name] 4]] ne $pins} {
    set changed_pins {}
    foreach pin [concat $pins $old_pins] {
      if {($pin in $pins) != ($pin in $old_pins)} {
        lappend changed_pins $pin
      }
    }
    set nets [pin_nets $changed_pins]
  } else {
    continue
  }
  foreach net_name $nets {
    dict set touched $net_name 1
  }
}
dict for {name entry} $frozen {
  if {![dict exists $present $name]} {
    foreach net_name [pin_nets [lindex $entry 4]] {
      dict set touched $net_name 1
    }
  }
}

# Route the touched nets again
source [file join [file dirname [info script]] .. grt_pre.tcl]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental
set destroyed 0
set clock_nets {}
dict for {net_name _} $touched {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net_name
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
# The router writes the report only for a pass that ends over capacity
file delete $::env(CONGESTION_REPORT)
global_route -end_incremental -congestion_report_file $::env(CONGESTION_REPORT)
puts "route: [dict size $touched] nets touched, [llength $clock_nets] of them clock nets, wires of $destroyed destroyed"
foreach net_name $clock_nets {
  puts "route: clock net $net_name rerouted"
}
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(DRC_REPORT) -verbose 1

# Repair antennas
# Each round of diodes needs another detailed route of their nets.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas $::env(DIODE_CELL) -ratio_margin 30
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(DRC_REPORT) -verbose 1
  incr rounds
}
check_antennas -report_file $::env(ANTENNA_REPORT)

# Fill the rows and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect

# Check the placement, the ECO's cells and new diodes clear of the ties
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && ![dict exists $diodes [$inst getName]]} {
    lappend placed [$inst getName]
  }
}
check_changed_placement $block $placed

# Stop on a net named like an instance
# Sign-off's netlist and parasitics would read such a net as the instance.
set instances {}
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
foreach net [$block getNets] {
  if {[dict exists $instances [$net getName]]} {
    error "route: net [$net getName] is named like an instance"
  }
}

# Write the database, the DEF and the netlist without physical cells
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
