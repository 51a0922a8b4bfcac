# After global placement

source flow/channels.tcl
clear_channels
source flow/scan_stitch.tcl
