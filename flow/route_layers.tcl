# Global route layers

source flow/cell_padding.tcl

# Reserve part of met1 and met2 for pin access, and leave met3 and met4 whole
# Heavier reservations of 0.3, 0.3, 0.1 and 0.1 left the strips beside the list
# and history macros short of tracks, and the router then sent 134 nets over the
# macros, which no detailed route can clear (run record "Routes over the macros").
set_global_routing_layer_adjustment met1 0.15
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

# Take the non-default rules off the clock nets
# The global router otherwise drops them one net at a time, each time after 30
# more passes over the same overflow.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "route_layers: cleared the non-default rule of $cleared nets"

# Let the stock script's incremental routes keep the overflow too
# Only the first global_route call takes GLOBAL_ROUTE_ARGS, and the incremental
# one after power recovery would otherwise stop the stage on the same overflow.
if {[info commands trk_stock_global_route] eq ""} {
  rename global_route trk_stock_global_route
  proc global_route {args} {
    if {[lsearch -exact $args -end_incremental] >= 0 && [lsearch -exact $args -allow_congestion] < 0} {
      lappend args -allow_congestion
    }
    trk_stock_global_route {*}$args
  }
}

# Let antenna repair keep the overflow as well
# Its incremental route otherwise stops the stage with GRT-0232 on the overflow
# that the first route kept. The flow skips the repair for now (flow/config.mk).
if {[info commands trk_stock_repair_antennas] eq ""} {
  rename repair_antennas trk_stock_repair_antennas
  proc repair_antennas {args} {
    if {[lsearch -exact $args -allow_congestion] < 0} {
      lappend args -allow_congestion
    }
    trk_stock_repair_antennas {*}$args
  }
}

# Let legalization reach further than its default of 500 sites and 100 rows
# Repair after global routing buffers a long wire along its straight line, which
# can cross a macro, and 12 such buffers found no site within the default reach
# (DPL-0036, run record "Routes over the macros").
if {[info commands trk_stock_detailed_placement] eq ""} {
  rename detailed_placement trk_stock_detailed_placement
  proc detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] < 0} {
      lappend args -max_displacement {1000 500}
    }
    trk_stock_detailed_placement {*}$args
  }
}
