# Simulation netlist from a database

read_db $::env(POWER_DESIGN)

# Leave out the cells without signal pins
# Taps, fill and decap cells have no function, and the kit's Liberty has no model
# for some of them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(POWER_NETLIST)
puts "power_netlist: wrote $::env(POWER_NETLIST) without [llength $physical] cell types that have no signal pins"
