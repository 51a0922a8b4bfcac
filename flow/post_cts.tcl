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
# Repair to 0.5 ns inside the clock period. In run rel25 the repair here left
# +0.087 ns on placement estimates, and a global route of the same database
# read -0.730 ns. Its worst paths there run through chains of six to eight
# repair buffers on high-fanout nets, whose routed wires are longer than the
# placement's estimate of them.
set ::env(SETUP_SLACK_MARGIN) 0.5
repair_timing_helper
source flow/channels.tcl
clear_channels
detailed_placement
estimate_parasitics -placement
