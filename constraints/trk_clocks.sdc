# Clocks, derates and case analysis

# Set the mode's clock periods
set period_hi 11.574
set period_lo 17.361
set period_scan 40.0
set period_host 20.0
set core_source [dict get {cruise clk_hi approach clk_lo shift clk_scan} $trk_mode]
set core_period [dict get [list cruise $period_hi approach $period_lo shift $period_scan] $trk_mode]

# Create the port clocks
create_clock -name clk_hi -period $period_hi [get_ports clk_hi]
create_clock -name clk_lo -period $period_lo [get_ports clk_lo]
if {$trk_mode eq "shift"} {
  create_clock -name clk_scan -period $period_scan [get_ports clk_scan]
  set host_clock clk_scan
} else {
  create_clock -name clk_host -period $period_host [get_ports clk_host]
  set host_clock clk_host
}

# Create clk_core at the test mux output, the root of every core register and SRAM.
# The generated clock follows only the combinational arcs of the muxes, so the
# enable registers of the rate mux add no latency to it.
create_generated_clock -name clk_core -source [get_ports $core_source] -combinational \
  [get_pins u_clocks.u_test_mux.u_nand_out/Y]

# Select the mode's rate leg. In cruise and approach the other leg is held off at
# its NAND enable pin, so that only one leg reaches clk_core. The mode files set
# scan_mode, which selects between the rate legs and clk_scan at the test mux.
if {$trk_mode eq "cruise"} {
  # Hold the low rate leg off
  set_case_analysis 0 [get_pins u_clocks.u_rate_mux.u_nand_b/B]
} elseif {$trk_mode eq "approach"} {
  # Hold the high rate leg off
  set_case_analysis 0 [get_pins u_clocks.u_rate_mux.u_nand_a/B]
}

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Set clock uncertainty
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%, because their Liberty has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# Limit slew everywhere. This replaces the SRAMs' own 0.04 ns limit on address and
# mask pins, which no cell meets and which is removed from the flow's copy of their view.
set_max_transition 0.75 [current_design]
