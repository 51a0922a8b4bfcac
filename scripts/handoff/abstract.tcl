# Abstract and netlists

set database $::env(HANDOFF_ODB)
set views $::env(HANDOFF_VIEWS)
puts "handoff: abstract and netlists from $database"
read_db $database

# Write the abstract
# Every layer that the block uses is blocked whole, except at the pins.
write_abstract_lef -bloat_occupied_layers $views/trk.lef

# Write the netlist with power pins, every cell included
write_verilog -include_pwr_gnd $views/trk.pg.v

# Write the logic netlist without taps, decaps and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/trk.v
puts "handoff: wrote trk.lef, trk.v and trk.pg.v, leaving [llength $physical] cell types without signal pins out of trk.v"
