# Netlist and parasitics read back

set netlist $::env(READBACK_NETLIST)
puts "readback: linking $netlist"
read_liberty $::env(READBACK_CELL_LIB)
foreach library $::env(READBACK_SRAM_LIBS) {
  read_liberty $library
}
read_verilog $netlist
link_design trk

# Count what was linked, and list the cells that have no timing view
set cells [get_cells *]
set black_boxes {}
foreach cell $cells {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    dict incr black_boxes [get_property $cell ref_name]
  }
}
puts "readback: netlist instances [llength $cells] ports [llength [get_ports *]]"
dict for {name count} $black_boxes {
  puts "readback: netlist black_box $name $count"
}
foreach port [get_ports *] {
  puts "readback: netlist port [get_full_name $port] [get_property $port direction]"
}

# Read each corner's parasitics on the linked netlist
foreach spef $::env(READBACK_SPEFS) {
  puts "readback: reading $spef"
  read_spef $spef
  sta::with_output_to_variable report {
    report_parasitic_annotation -report_unannotated
  }
  set unannotated -1
  set partial -1
  regexp {Found (\d+) unannotated drivers} $report -> unannotated
  regexp {Found (\d+) partially unannotated drivers} $report -> partial

  # Count unannotated drivers whose net has a load
  set loaded 0
  foreach line [split $report \n] {
    set name [string trim $line]
    if {![string match */* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
      incr loaded
    }
  }
  puts "readback: spef [file tail $spef] unannotated $unannotated partial $partial loaded $loaded"
}
puts "readback: netlist done"
