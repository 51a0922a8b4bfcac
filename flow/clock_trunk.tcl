# Clock trunk

# Drive clk_core from the test mux through a chain of clock buffers that runs
# east along the middle of the band to the root gates, so that the tree starts
# at the centre and the mux does not drive the 1,100 um wire itself.
source flow/sites.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set trunk_step 350.0

set mux [$block findInst u_clocks.u_test_mux.u_nand_out]
set mux_out [$mux findITerm Y]
set root_net [$mux_out getNet]
lassign [$mux getLocation] start_x start_y

# Aim at the middle of the three root gates
set gate_x 0
set gate_y 0
foreach name {u_clocks.u_gate_avg.u_icg u_clocks.u_gate_det.u_icg u_clocks.u_gate_trk.u_icg} {
  lassign [[$block findInst $name] getLocation] x y
  set gate_x [expr {$gate_x + $x / 3.0}]
  set gate_y [expr {$gate_y + $y / 3.0}]
}
set length [expr {($gate_x - $start_x) / double($dbu)}]
set stations [expr {max(1, int(ceil($length / $trunk_step)))}]

# Place one buffer at each station, the last one beside the gates
$mux_out disconnect
set net [odb::dbNet_create $block clk_core_trunk_0]
$net setSigType CLOCK
$mux_out connect $net
for {set k 1} {$k <= $stations} {incr k} {
  set x [expr {round($start_x + ($gate_x - $start_x) * $k / double($stations))}]
  set y [expr {round($start_y + ($gate_y - $start_y) * $k / double($stations))}]
  set buffer [odb::dbInst_create $block $trunk_master clk_core_trunk_$k]
  lassign [free_site [$trunk_master getWidth] $x $y] left bottom orient
  $buffer setOrient $orient
  $buffer setLocation $left $bottom
  $buffer setPlacementStatus FIRM
  [$buffer findITerm A] connect $net
  if {$k < $stations} {
    set net [odb::dbNet_create $block clk_core_trunk_$k]
    $net setSigType CLOCK
  } else {
    set net $root_net
  }
  [$buffer findITerm X] connect $net
  puts "clock_trunk: buffer $k at [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]"
}
global_connect

# Build trees only below the trunk, below every clock gate and below the host mux.
# A gated net gets a tree only if it is named, and the legs from the clock ports
# to the muxes stay as drawn. The tree builder splits the list at spaces, so the
# names go in as plain words.
set tree_nets [list [$root_net getName]]
foreach inst [$block getInsts] {
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[[$block findInst u_clocks.u_host_mux.u_nand_out] findITerm Y] getNet] getName]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tree_nets { }]}"
puts "clock_trunk: trees below [llength $tree_nets] nets"
