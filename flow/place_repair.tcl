# Setup repair after placement

# Repair setup on the legal placement, so that the placed timing is read after
# the same optimization that the tree step starts from, then legalize again.
# The detailed placement step sets no cells aside, and repair took the probe
# cells, whose only output shape is on met5 (GRT-0029 in run rel6).
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
source flow/channels.tcl

# Clear the channels again after each legalization, which can push a cell back in
for {set round 0} {$round < 4} {incr round} {
  if {[clear_channels] == 0 && $round > 0} {
    break
  }
  detailed_placement
}
estimate_parasitics -placement
