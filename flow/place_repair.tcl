# Setup repair after placement

# Repair setup on the legal placement, so that the placed timing is read after
# the same optimization that the tree step starts from, then legalize again.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
source flow/channels.tcl
clear_channels
detailed_placement
estimate_parasitics -placement
