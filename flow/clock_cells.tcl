# Clock cell placement

# The rate and test muxes sit next to the clock ports at the middle of the west
# edge, the host mux next to clk_host on the east edge, and the three root gates
# at the centre of the middle band, where the trunk from the muxes ends. Each cell
# is fixed on a free site.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

source flow/sites.tcl

# Fix each cell of a group in turn near a point
proc fix_cells {patterns x y} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set count 0
  foreach pattern $patterns {
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]] || [$inst isFixed]} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      lassign [free_site $width [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] left bottom orient
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  if {$count == 0} {
    error "clock_cells: $patterns match no cell"
  }
  puts "clock_cells: fixed $count cells matching $patterns near $x $y"
}

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set clock_y [expr {[[[$block findBTerm clk_hi] getBBox] yMin] / double($dbu)}]
set host_y [expr {[[[$block findBTerm clk_host] getBBox] yMin] / double($dbu)}]

# Centre of the middle band, between the macro rows
set band_ly 0
set band_uy [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] / double($dbu) < $clock_y} {
    set band_ly [expr {max($band_ly, [$box yMax] / double($dbu))}]
  } else {
    set band_uy [expr {min($band_uy, [$box yMin] / double($dbu))}]
  }
}
set centre_x [expr {($core_lx + $core_ux) / 2.0}]
set centre_y [expr {($band_ly + $band_uy) / 2.0}]

# The list and history macros cover the centre of the band, so the gates go beside
# the pair's west edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    set box [$inst getBBox]
    set pair_lx [expr {[$box xMin] / double($dbu)}]
    set pair_ux [expr {[$box xMax] / double($dbu)}]
    if {$centre_x > $pair_lx - 10.0 && $centre_x < $pair_ux + 10.0} {
      set centre_x [expr {$pair_lx - 60.0}]
    }
  }
}

fix_cells {u_clocks.u_rate_mux.u_nand_* u_clocks.u_test_mux.u_nand_*} [expr {$core_lx + 2.0}] $clock_y
fix_cells {u_clocks.u_host_mux.u_nand_*} [expr {$core_ux - 20.0}] $host_y
fix_cells {u_clocks.u_gate_*} $centre_x $centre_y
