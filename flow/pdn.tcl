# Power grid

# Revision B reads its own geometry
if {[info exists ::env(FLOORPLAN_GEOMETRY)]} {
  source $::env(FLOORPLAN_GEOMETRY)
} else {
  source [file join [file dirname [info script]] floorplan.tcl]
}

# Supply connections
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
# Every met4 strap takes vertical tracks, and its via stacks to the rails
# take horizontal ones too. The drop is a small share of the limit, so each
# net's straps stand 108.56 um apart, a strap every 54.28 um.
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 108.56 -offset 67.85
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings to the met5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::floorplan(sram_master) \
  -halo $::floorplan(halo) -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
