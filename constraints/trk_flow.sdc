# Flow constraints, cruise mode with the test ports free

set trk_mode cruise
source constraints/trk_clocks.sdc
source constraints/trk_ports.sdc
source constraints/trk_scan.sdc
source constraints/trk_crossings.sdc

# scan_mode is static in every mode, and sign-off holds it by case analysis. The
# flow leaves it free, so that repair buffers its nets to the test muxes, clock
# gates and reset synchronizers, and keeps its timing out of repair.
set_false_path -from [get_ports scan_mode]

# With scan_mode free, clk_scan reaches the mux outputs as data in cruise. It is
# idle there, and sign-off times it as a clock in shift mode only.
set_false_path -from [get_ports clk_scan]

# scan_en is left free as well, so that placement and hold repair see the shift
# paths of every chain in the functional trees. Sign-off holds it constant in
# every mode, so its own paths to the scan enables are never timed; here they
# would only pull setup repair toward the far end of its net.
set_false_path -from [get_ports scan_en]
