# Approach mode

set trk_mode approach
source constraints/trk_clocks.sdc

# Hold test mode and scan shift off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/trk_ports.sdc
source constraints/trk_scan.sdc
source constraints/trk_crossings.sdc
