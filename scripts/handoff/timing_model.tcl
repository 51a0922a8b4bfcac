# Liberty timing model of one mode and corner

set database $::env(HANDOFF_ODB)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)
set constraints $::env(HANDOFF_SDC)
set output $::env(HANDOFF_OUTPUT)
puts "handoff: timing model of $mode at $corner from $database, $spef and $constraints"

# Read this corner's views alone
# With several corners loaded, a fast model takes the slow clock-to-output times.
# The SRAMs have a typical view only, which serves every corner.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(HANDOFF_SRAM_VIEWS)/$sram.lib
}
read_db $database
read_spef $spef

# Read the constraints with the tree propagated
# The SDC sets no driving cell, since the model would count it into every arc.
# The SPEF is read again so that the SDC's port loads are annotated.
set ::clock_tree_built 1
source $constraints
read_spef $spef

# Stop on a net whose parasitics were read only in part
sta::with_output_to_variable annotation {
  report_parasitic_annotation
}
puts -nonewline $annotation
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "handoff: FAIL the annotation report gives no count of partly annotated drivers"
  exit 1
}
if {$partial > 0} {
  puts "handoff: FAIL $partial drivers have their nets only partly annotated from $spef"
  exit 1
}

# Remove clk_core, so that the port clock reaches the core registers through the muxes
# A model relates its arcs to port clocks only, and with the generated clock kept,
# no port of the core domain gets an arc. clk_core has the port clock's waveform
# and its latency through the muxes, so the times stay the same. Nothing may be
# timed between the deletion and the model writer, which sets the port delays
# aside, because those delays still name clk_core's reference pin.
delete_generated_clock [get_clocks clk_core]

# Write the model
write_timing_model -library_name trk_${mode}_$corner -cell_name trk $output

# Turn the supply ports into supply pins
# The model writer gives VDD and VSS as signal inputs, because they are ports of
# the block, so they are rewritten as pg_pin groups with a voltage map.
set handle [open $output]
set text [read $handle]
close $handle
set supplies {VDD primary_power VSS primary_ground}
set replaced 0
dict for {name kind} $supplies {
  set pattern [format {    pin\("%s"\) \{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}\n} $name]
  set group [format "    pg_pin(\"%s\") {\n      pg_type : %s;\n      voltage_name : %s;\n    }\n" $name $kind $name]
  incr replaced [regsub $pattern $text $group text]
}
set voltage [lindex [regexp -inline {nom_voltage\s*:\s*([0-9.]+);} $text] 1]
set voltages "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"
if {$replaced != 2 || $voltage eq "" || ![regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$voltages" text]} {
  puts "handoff: FAIL $output does not give VDD and VSS as plain pins after a nominal voltage"
  file delete $output
  exit 1
}
set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "handoff: wrote $output with VDD and VSS as supply pins at $voltage V"
