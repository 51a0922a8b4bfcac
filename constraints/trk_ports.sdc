# Port drivers, loads and budgets

# Set drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 [get_ports clk_*]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [get_ports {fft_* rate_lo rst_* scan_mode host_ready}]
set_load 0.020 [get_ports {rate_ack slope_* gain_*}]
set_load 0.050 [get_ports host_*]

# Set the budgets of the mode
if {$trk_mode eq "shift"} {
  set fft_in 10.0
  set loop_out 10.0
  set host_in 10.0
  set host_out 10.0
  set misc 10.0
} else {
  set fft_in 4.2
  set loop_out 4.6
  set host_in 10.0
  set host_out 10.0
  set misc 3.5
}

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set host_outside [at_mean_arrival $host_clock]

# Range-FFT stream
set_input_delay {*}$core_outside -max $fft_in [get_ports {fft_valid fft_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {fft_valid fft_data[*]}]

# Slope and gain words
set_output_delay {*}$core_outside -max $loop_out [get_ports {slope_* gain_*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {slope_* gain_*}]

# Report interface
set_input_delay {*}$host_outside -max $host_in [get_ports host_ready]
set_input_delay {*}$host_outside -min 0.0 [get_ports host_ready]
set_output_delay {*}$host_outside -max $host_out [get_ports {host_valid host_data[*]}]
set_output_delay {*}$host_outside -min 0.0 [get_ports {host_valid host_data[*]}]

# Rate select, resets and test mode
set_input_delay {*}$core_outside -max $misc [get_ports {rate_lo rst_core_n scan_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {rate_lo rst_core_n scan_mode}]
set_input_delay {*}$host_outside -max $misc [get_ports rst_host_n]
set_input_delay {*}$host_outside -min 0.0 [get_ports rst_host_n]
set_output_delay {*}$core_outside -max $misc [get_ports rate_ack]
set_output_delay {*}$core_outside -min 0.0 [get_ports rate_ack]

# Idle clock port, an input like any other in a mode that does not use it
if {$trk_mode eq "shift"} {
  set_input_delay {*}$host_outside -max $misc [get_ports clk_host]
  set_input_delay {*}$host_outside -min 0.0 [get_ports clk_host]
} else {
  set_input_delay {*}$core_outside -max $misc [get_ports clk_scan]
  set_input_delay {*}$core_outside -min 0.0 [get_ports clk_scan]
}
