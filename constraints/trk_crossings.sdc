# Clock crossings and asynchronous inputs

# Bound every crossing by one clk_core period of the mode. The bounds leave out
# clock latency, so they hold the wire and cell delay that the synchronizers see.
set crossing_ns $core_period

# The report FIFO crosses between clk_core and the host tree through Gray pointers
# and two-flop synchronizers, so the paths need a bound and no hold check.
set_max_delay -ignore_clock_latency $crossing_ns -from [get_clocks clk_core] -to [get_clocks $host_clock]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks $host_clock]

# The read pointer returns to clk_core through its own synchronizer.
set_max_delay -ignore_clock_latency $crossing_ns -from [get_clocks $host_clock] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks $host_clock] -to [get_clocks clk_core]

# The rate mux legs see each other's enable through synchronizers on their own clocks.
set_max_delay -ignore_clock_latency $crossing_ns -from [get_clocks clk_hi] -to [get_clocks clk_lo]
set_false_path -hold -from [get_clocks clk_hi] -to [get_clocks clk_lo]

# The low leg's enable crosses back to the high leg the same way.
set_max_delay -ignore_clock_latency $crossing_ns -from [get_clocks clk_lo] -to [get_clocks clk_hi]
set_false_path -hold -from [get_clocks clk_lo] -to [get_clocks clk_hi]

# The leg in use reaches rate_ack through a synchronizer on clk_core.
set_max_delay -ignore_clock_latency $crossing_ns -from [get_clocks {clk_hi clk_lo}] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks {clk_hi clk_lo}] -to [get_clocks clk_core]

# rate_lo is asynchronous and enters a synchronizer on each leg.
set_max_delay -ignore_clock_latency $crossing_ns -from [get_ports rate_lo]
set_false_path -hold -from [get_ports rate_lo]

# Both resets assert asynchronously and are released through reset synchronizers.
set_max_delay -ignore_clock_latency $crossing_ns -from [get_ports {rst_core_n rst_host_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_host_n}]
