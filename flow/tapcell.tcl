# Rows and taps

# Cut the rows 10 um around every macro, which keeps logic off the macro edges,
# and place a tap every 14 um along each remaining row.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 10 -halo_width_y 10

# Remove the taps that fall in the routing corridors, which hold no cells
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "tapcell: removed $removed taps from the routing corridors"
