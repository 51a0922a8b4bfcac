# Global route layers

source flow/cell_padding.tcl

# Reserve part of met1 and met2 for pin access, and most of met3 and met4 for routes
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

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
