# Timing after the tree

# Balance the tree on propagated clocks with the placement's constraints, whose
# port delays have no reference pin yet
source flow/port_buffers.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_balance.tcl

# Read the constraints again with the tree built, so that the port budgets count
# from the registers' mean clock arrival, then repair and legalize
set ::clock_tree_built 1
source $::env(TRK_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
source flow/channels.tcl
clear_channels
detailed_placement
estimate_parasitics -placement
