# After global placement

# Remove the unit fences, and free the cells at the SRAM pins for repair and
# legalization
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach inst $::trk_pin_cells {
  $inst setPlacementStatus PLACED
}
foreach box $::trk_soft_blockages {
  [odb::dbBlockage_create $block {*}$box] setSoft
}
foreach box $::trk_hard_blockages {
  odb::dbBlockage_create $block {*}$box
}
puts "place_global: removed the unit fences and released [llength $::trk_pin_cells] cells at the SRAM pins"

# Move the tracker's lane and table select registers to the median of their
# loads. Each bit gates 70 to 130 terms of the read multiplexers, spread over
# the tracker's region, and global placement left the registers at its east
# edge, 430 to 590 um from the median: repair then strung five buffers in a
# row to the far terms, 1.7 ns of the path from u_tracker.select_lane to
# up_range_q and down_range_q (trial lab8 after placement), which missed
# setup by 1.15 ns in run rel23. Their inputs come from one decoder.
set dbu [expr {double([$block getDefUnits])}]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_tracker[.]select_(lane|table)(\\)?\[} [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set xs {}
  set ys {}
  foreach term [[[$inst findITerm Q] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lassign [[$term getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]
  lassign [$inst getLocation] x y
  puts [format "place_global: %s moved from (%.0f, %.0f) to (%.0f, %.0f) um, the median of %d loads" [$inst getName] \
    [expr {$old_x / $dbu}] [expr {$old_y / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $xs]]
  incr moved
}
if {$moved != 16} {
  error "place_global: moved $moved tracker select registers, expected 16"
}

source flow/channels.tcl
clear_channels
clear_corridors
source flow/scan_stitch.tcl

# Buffer the core reset and the scan enable before repair
source flow/reset_tree.tcl
