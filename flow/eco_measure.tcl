# Timing of one mode and corner on extracted wires

# Read the corner alone
set corner $::env(MEASURE_CORNER)
set mode $::env(MEASURE_MODE)
set library [dict get {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
foreach view [glob $::env(MEASURE_VIEWS)/*.lib] {
  read_liberty $view
}
read_db $::env(MEASURE_ODB)

# Read the mode as sign-off reads it
set ::clock_tree_built 1
source constraints/trk_$mode.sdc
read_spef $::env(MEASURE_SPEF)

# Count violating endpoints of each check
set line "eco_measure: $mode $corner"
foreach check {max min} {
  set ends $::env(MEASURE_REPORTS)/$mode.$corner.$check.rpt
  report_checks -path_delay $check -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 -format end > $ends
  set stream [open $ends]
  set count [regexp -all {VIOLATED} [read $stream]]
  close $stream
  append line " [dict get {max setup min hold} $check]\
    [sta::format_time [sta::worst_slack_cmd $check] 3]\
    [sta::format_time [sta::total_negative_slack_cmd $check] 3] $count"
}

# Count slew and capacitance violations
append line " slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]"
puts $line
report_checks -path_delay max -fields {capacitance slew fanout} -digits 3 >> $::env(MEASURE_REPORTS)/$mode.$corner.max.rpt
report_checks -path_delay min -digits 3 >> $::env(MEASURE_REPORTS)/$mode.$corner.min.rpt
