# Extraction of the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_ODB) 5_1_grt.sdc
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane

# Extract every corner with the kit's rules
# Each SPEF is written whole and then renamed, so that a stopped session leaves
# none behind. The database is never written here, because extract_parasitics
# drops the router's patches.
set stem [file rootname $::env(ECO_EXTRACT_ODB)]
foreach {corner model} {ss max tt nom ff min} {
  puts "eco_extract: $corner from rules.openrcx.sky130A.$model.calibre"
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$model.calibre
  set spef $::env(RESULTS_DIR)/${stem}_$corner.spef
  write_spef $spef.part
  file rename -force $spef.part $spef
}
puts "eco_extract: done"
