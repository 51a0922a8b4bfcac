# Global route layers

source flow/cell_padding.tcl

# Reserve part of met1 and met2 for pin access, and most of met3 and met4 for routes
# The stock 0.2 on every layer left met1 and met2 crowded under the dense tracker
# logic, where detailed routing then spends most of its time.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
