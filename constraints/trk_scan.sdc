# Scan ports

# Set drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [get_ports {scan_en scan_in[*]}]
set_load 0.020 [get_ports scan_out[*]]

# Time chains 0 to 6 against clk_core and chain 7 against the host tree
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $misc [concat $core_chains [get_ports scan_en]]
set_input_delay {*}$core_outside -min 0.0 [concat $core_chains [get_ports scan_en]]
set_output_delay {*}$core_outside -max $misc $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_input_delay {*}$host_outside -max $misc [get_ports scan_in[7]]
set_input_delay {*}$host_outside -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$host_outside -max $misc [get_ports scan_out[7]]
set_output_delay {*}$host_outside -min 0.0 [get_ports scan_out[7]]
