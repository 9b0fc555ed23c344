# Settings of the bad floorplan case

export DIE_AREA = 0.000 0.000 1759.500 2453.440
export CORE_AREA = 9.200 8.160 1750.300 2445.280
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export MACRO_PLACE_HALO = 10 10
export FOOTPRINT_TCL = flow/io_place.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export PDN_TCL = flow/pdn.tcl
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export PRE_CTS_TCL = flow/cts_pre.tcl
