# Revision B1 fix: the changed nets routed with every other net held

# Start from the DEF, since a session from the database crashes here
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FIX_DEF)
set block [ord::get_db_block]

proc fail {message} {
  puts "route: ERROR $message"
  exit 1
}

set changed {}
set stream [open $::env(CHANGED_NETS) r]
foreach name [split [string trim [read $stream]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    fail "no changed net $name in $::env(FIX_DEF)"
  }
  lappend changed $name
}
close $stream

# Copy a net's wiring into special wiring of the same shapes
proc hold_net {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

# Hold every routed net but the changed ones
set held {}
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {$name in $changed} {
    if {[$net getWire] ne "NULL"} {
      fail "changed net $name is routed in $::env(FIX_DEF)"
    }
    continue
  }
  if {[$net getWire] eq "NULL"} {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1} {
      fail "net $name with $pins pins is not routed in $::env(FIX_DEF)"
    }
    continue
  }
  incr shapes [hold_net $net]
  lappend held $net
}
puts "route: [llength $held] nets held as special wiring ($shapes shapes), [llength $changed] nets to route"

# Route the changed nets below met4. Global routing must reach the SRAMs'
# met4 pins, so met4 is given no capacity there instead.
set_routing_layers -signal $::env(FIX_BOTTOM_LAYER)-met4
set_global_routing_layer_adjustment met4 1.0
global_route -guide_file $::env(WORK_DIR)/route.guide -congestion_report_file $::env(WORK_DIR)/congestion.rpt -verbose
# Keep the changed nets a track clear of their neighbours, so that little
# coupling reaches the held clock trunks beside them. The rule acts in this
# session only: the wires keep the default width.
create_ndr -name fix_spacing -spacing "$::env(FIX_BOTTOM_LAYER):$::env(FIX_TOP_LAYER) *2"
foreach name $changed {
  assign_ndr -ndr fix_spacing -net $name
}

set instances [llength [$block getInsts]]
detailed_route -output_drc $::env(WORK_DIR)/route_drc.rpt \
  -bottom_routing_layer $::env(FIX_BOTTOM_LAYER) -top_routing_layer $::env(FIX_TOP_LAYER) \
  -droute_end_iter 64 -bridge_antennas -verbose 1
if {[llength [$block getInsts]] != $instances} {
  fail "the router changed the instance count from $instances to [llength [$block getInsts]]"
}

# Judge antennas here: bridges may cure them, a diode would be a new cell
set antennas [check_antennas -report_file $::env(WORK_DIR)/antenna.rpt]
puts "route: $antennas antenna violations"

# Write the changed nets' wiring alone, with the held copies taken out
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $::env(OUT_DEF)
