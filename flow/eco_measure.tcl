# Timing of a routed database on OpenROAD extraction

# Read one corner
set corner $::env(MEASURE_CORNER)
set library [dict get {ss ss_100C_1v60 ff ff_n40C_1v95 tt tt_025C_1v80} $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
foreach view $::env(ADDITIONAL_LIBS) {
  read_liberty $view
}
read_db $::env(MEASURE_ODB)

# Extract once and share the SPEF between the corner sessions
set spef $::env(MEASURE_SPEF)
if {![file exists $spef]} {
  puts "measure: extracting [file tail $::env(MEASURE_ODB)]"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef.part
  file rename $spef.part $spef
}

# Cruise mode, as sign-off reads it
set ::clock_tree_built 1
source constraints/trk_cruise.sdc
read_spef $spef

# Worst slack, total and violating endpoints
foreach check {max min} {
  set ends $::env(REPORTS_DIR)/measure_${corner}_$check.rpt
  report_checks -path_delay $check -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 -format end > $ends
  set stream [open $ends]
  set count [regexp -all {VIOLATED} [read $stream]]
  close $stream
  puts "measure: $corner $check worst [sta::format_time [sta::worst_slack_cmd $check] 3]\
    total [sta::format_time [sta::total_negative_slack_cmd $check] 3] endpoints $count"
}
report_checks -path_delay max -format full_clock_expanded -fields {capacitance slew fanout input_pin} -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
