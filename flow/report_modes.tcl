# Timing and clock report for one mode and corner

# Usage: openroad -no_init -exit flow/report_modes.tcl, with REPORT_ODB, REPORT_MODE
# (cruise, approach or shift), REPORT_CORNER (slow or fast), REPORT_TREE (1 once
# the clock tree is built) and REPORT_VIEWS (the folder of the flow's SRAM views).
foreach name {REPORT_ODB REPORT_MODE REPORT_CORNER REPORT_TREE REPORT_VIEWS} {
  if {![info exists ::env($name)]} {
    puts "report_modes: $name is not set"
    exit 1
  }
}
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set cell_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95} $corner]
puts "report_modes: $mode at $corner ($cell_lib) on $::env(REPORT_ODB)"

# Read the corner's views and the database
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$cell_lib.lib
foreach view [glob $::env(REPORT_VIEWS)/*.lib] {
  read_liberty $view
}
read_db $::env(REPORT_ODB)

# Read the mode's constraints as sign-off does
set ::clock_tree_built $::env(REPORT_TREE)
source constraints/trk_$mode.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# Constraint coverage and electrical limits
check_setup -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Slack
puts "report_modes: $mode $corner setup WNS [format %.3f [worst_slack -max]] TNS [format %.3f [total_negative_slack -max]]"
puts "report_modes: $mode $corner hold WNS [format %.3f [worst_slack -min]] TNS [format %.3f [total_negative_slack -min]]"
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew}
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

# Clock mux and gate cells, which must keep their drawn masters
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_clocks\.u_(rate|test|host)_mux\.u_nand_|^u_clocks\.u_gate_} [$inst getName]]} {
    puts "report_modes: clock cell [$inst getName] [[$inst getMaster] getName]"
  }
}

# Clock latency and skew, with the derates and without them
if {$::env(REPORT_TREE)} {
  puts "report_modes: clock skew, derated"
  report_clock_skew -setup
  foreach clock [lmap c [all_clocks] {get_name $c}] {
    puts "report_modes: clock $clock latency, derated"
    report_clock_latency -clocks $clock
  }
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach clock [lmap c [all_clocks] {get_name $c}] {
    puts "report_modes: clock $clock latency, nominal"
    report_clock_latency -clocks $clock
  }
}
