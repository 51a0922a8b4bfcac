# Global route layers

source flow/cell_padding.tcl

# Reserve part of met1 and met2 for pin access, and most of met3 and met4 for routes
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
