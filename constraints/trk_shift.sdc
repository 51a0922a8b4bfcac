# Shift mode

set trk_mode shift
source constraints/trk_clocks.sdc

# Hold test mode and scan shift on
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/trk_ports.sdc
source constraints/trk_scan.sdc
source constraints/trk_crossings.sdc
