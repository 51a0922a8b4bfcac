# Timing after the tree

# Read the constraints again with the tree built, so that the port budgets count
# from the registers' mean clock arrival, then repair and legalize.
source flow/port_buffers.tcl
source flow/clock_leaves.tcl
source flow/clock_balance.tcl
set ::clock_tree_built 1
source $::env(TRK_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
source flow/channels.tcl
clear_channels
detailed_placement
estimate_parasitics -placement
