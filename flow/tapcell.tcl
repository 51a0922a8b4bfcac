# Rows and taps

# Cut the rows under the routing corridors, which hold no cells and get no taps
set block [ord::get_db_block]
set corridors {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend corridors [$blockage getBBox]
  }
}
foreach box $corridors {
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= [$box yMin] || [$bounds yMin] >= [$box yMax]
        || [$bounds xMax] <= [$box xMin] || [$bounds xMin] >= [$box xMax]} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$site getWidth]
    lassign [$row getOrigin] x y
    set west_sites [expr {([$box xMin] - $x) / $step}]
    set east_x [expr {$x + $step * int(ceil(double([$box xMax] - $x) / $step))}]
    set east_sites [expr {([$bounds xMax] - $east_x) / $step}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $step
    }
  }
}

# Cut the rows 10 um around every macro, which keeps logic off the macro edges,
# and place a tap every 14 um along each remaining row.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 10 -halo_width_y 10
