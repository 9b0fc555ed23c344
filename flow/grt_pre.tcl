# Global route settings

# Keep less room in reserve on met2 and met4, which carry the vertical runs
# through the channels beside the SRAMs. The placer reads these figures too,
# so they are set only here.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

source $::env(FLOW_DIR)/tie_padding.tcl
