# Clock trunk and root

# The test mux drives one clkbuf_16 beside it, and that buffer drives the trunk
# wire east along the middle of the band to the root. On met3 and met4 the wire
# of about 1 mm adds little delay, so every extra stage on it costs more than it
# saves. TRK_TRUNK_STAGES adds evenly spaced stages if the slew calls for them.
source flow/sites.tcl
source flow/cell_padding.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set stages [expr {[info exists ::env(TRK_TRUNK_STAGES)] ? $::env(TRK_TRUNK_STAGES) : 1}]

set mux [$block findInst u_clocks.u_test_mux.u_nand_out]
set mux_out [$mux findITerm Y]
set core_net [$mux_out getNet]
lassign [$mux getLocation] start_x start_y

# Find the root at the middle of the three root gates
set gates {}
set root_x 0
set root_y 0
foreach name {u_clocks.u_gate_avg.u_icg u_clocks.u_gate_det.u_icg u_clocks.u_gate_trk.u_icg} {
  set gate [$block findInst $name]
  lappend gates $gate
  lassign [$gate getLocation] x y
  set root_x [expr {$root_x + $x / 3.0}]
  set root_y [expr {$root_y + $y / 3.0}]
}

# Place a fixed clock buffer on a free site and connect it
proc place_clock_buffer {name x y input output {cell sky130_fd_sc_hd__clkbuf_16}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create $block $master $name]
  lassign [free_site [$master getWidth] [expr {round($x)}] [expr {round($y)}]] left bottom orient
  $buffer setOrient $orient
  $buffer setLocation $left $bottom
  $buffer setPlacementStatus FIRM
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  set dbu [$block getDefUnits]
  puts "clock_trunk: $name at [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]"
  return $buffer
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Move every load of clk_core to the ungated root net
# The root gates then sit on a net of their own with the buffer that starts the
# ungated tree, and no cluster tree comes between the trunk and the gates.
set root_net [clock_net clk_core_root]
set free_net [clock_net clk_core_free]
set loads {}
foreach term [$core_net getITerms] {
  if {$term ne $mux_out} {
    lappend loads $term
  }
}
foreach term $loads {
  $term disconnect
  if {[lsearch -exact $gates [$term getInst]] >= 0} {
    $term connect $root_net
  } else {
    $term connect $free_net
  }
}

# Place the trunk stages, the first beside the mux and the last at 1/stages of the way
set net $core_net
for {set k 1} {$k <= $stages} {incr k} {
  set x [expr {$start_x + ($root_x - $start_x) * ($k - 1) / double($stages) + 3 * $dbu}]
  set y [expr {$start_y + ($root_y - $start_y) * ($k - 1) / double($stages)}]
  set next [expr {$k < $stages ? [clock_net clk_core_trunk_$k] : $root_net}]
  place_clock_buffer clk_core_trunk_buf_$k $x $y $net $next
  set net $next
}

# Start the ungated tree beside the root gates
place_clock_buffer clk_core_free_buf $root_x [expr {$root_y + 2.72 * $dbu}] $root_net $free_net

# Buffer the leg registers off each clock port
# The rate mux's enable and reset synchronizers sat on the port nets with no
# tree cell before them, which sign-off's clock check fails.
foreach port {clk_hi clk_lo} {
  set port_net [[$block findBTerm $port] getNet]
  set legs {}
  set sum_x 0.0
  set sum_y 0.0
  foreach term [$port_net getITerms] {
    if {[[$term getMTerm] getName] eq "CLK"} {
      lappend legs $term
      lassign [[$term getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {[llength $legs] == 0} {
    error "clock_trunk: no register on $port"
  }
  set leg_net [clock_net ${port}_legs]
  foreach term $legs {
    $term disconnect
    $term connect $leg_net
  }
  set count [llength $legs]
  place_clock_buffer ${port}_legs_buf [expr {$sum_x / $count}] [expr {$sum_y / $count}] $port_net $leg_net sky130_fd_sc_hd__clkbuf_4
  puts "clock_trunk: ${port}_legs_buf drives $count registers"
}
# Give the scan clock's test-mux leg a port net of its own
# The port buffer of clk_scan also drove the wire to the host mux at the east
# edge, about 2 mm away, and its slow, uneven edges reached clk_core 106 ps
# earlier falling than rising at ss (trial hA, limit 60 ps). The port buffer
# becomes a clock buffer beside the test mux, and a second one beside it takes
# the host leg.
set scan_net [[$block findBTerm clk_scan] getNet]
set scan_terms [$scan_net getITerms]
if {[llength $scan_terms] != 1} {
  error "clock_trunk: clk_scan drives [llength $scan_terms] pins, expected its port buffer alone"
}
set port_buffer [[lindex $scan_terms 0] getInst]
if {![string match *__buf_* [[$port_buffer getMaster] getName]] && ![string match *__clkbuf_* [[$port_buffer getMaster] getName]]} {
  error "clock_trunk: clk_scan drives [$port_buffer getName], not a buffer"
}
$port_buffer swapMaster $buffer_master
set scan_mux [[$block findInst u_clocks.u_test_mux.u_nand_b] findITerm A]
set port_out [[$port_buffer findITerm X] getNet]
# Remove the buffers that placement repair put between the port buffer and the
# test mux, moving each one's loads to its input net, since the port buffer is
# placed beside the mux below. With cells freed from the unit regions, repair
# buffered that wire, and the tree stopped here (trials lab1 and lab5).
set scan_removed 0
while {[$scan_mux getNet] ne $port_out} {
  set mux_net [$scan_mux getNet]
  set driver [$mux_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock_trunk: the test mux's clk_scan input [$mux_net getName] has no driver"
  }
  set repair [$driver getInst]
  if {![string match *__buf_* [[$repair getMaster] getName]] && ![string match *__clkbuf_* [[$repair getMaster] getName]]} {
    error "clock_trunk: the clk_scan port buffer reaches the test mux through [$repair getName] ([[$repair getMaster] getName]), not a buffer"
  }
  set in_net [[$repair findITerm A] getNet]
  foreach term [$mux_net getITerms] {
    if {$term ne $driver} {
      $term disconnect
      $term connect $in_net
    }
  }
  odb::dbInst_destroy $repair
  odb::dbNet_destroy $mux_net
  incr scan_removed
}
puts "clock_trunk: $scan_removed repair buffers removed between the clk_scan port buffer and the test mux"
lassign [[$scan_mux getInst] getLocation] mux_x mux_y
lassign [free_site [$buffer_master getWidth] [expr {$mux_x + 6 * $dbu}] $mux_y] left bottom orient
$port_buffer setOrient $orient
$port_buffer setLocation $left $bottom
$port_buffer setPlacementStatus FIRM
set host_leg [clock_net clk_scan_host]
foreach term [$port_out getITerms] {
  if {[$term isInputSignal] && $term ne $scan_mux} {
    $term disconnect
    $term connect $host_leg
  }
}
place_clock_buffer clk_scan_host_buf [expr {$mux_x + 12 * $dbu}] $mux_y $port_out $host_leg
global_connect

# Build the levels below each root cell: the root gates, the ungated root
# buffer and the host mux
set ::clock_trees {}
foreach gate $gates {
  regexp {u_gate_(\w+)\.} [$gate getName] -> name
  lappend ::clock_trees [list $name [[[$gate findITerm GCLK] getNet] getName]]
}
set host_net [[[$block findInst u_clocks.u_host_mux.u_nand_out] findITerm Y] getNet]
lappend ::clock_trees [list free [$free_net getName]] [list host [$host_net getName]]
set ::clock_tops [list [$root_net getName] [$host_net getName]]
source flow/clock_leaves.tcl
source flow/clock_branches.tcl
