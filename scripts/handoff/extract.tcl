# Parasitics of one corner

set database $::env(HANDOFF_ODB)
set corner $::env(HANDOFF_CORNER)
set rules $::env(HANDOFF_RULES)
set output $::env(HANDOFF_OUTPUT)
puts "handoff: extracting $database at $corner with [file tail $rules]"
read_db $database

# Stop on a database without signal routing
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  puts "handoff: FAIL $database has no routed signal net"
  exit 1
}

# Extract and write the SPEF
# The database is not written again, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $output
puts "handoff: wrote $output"
