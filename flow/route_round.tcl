# Detailed route, one round

source $::env(SCRIPTS_DIR)/load.tcl

set results $::env(RESULTS_DIR)
set partial_odb $results/5_2_route_partial.odb
set partial_key $results/5_2_route_partial.key
set key $::env(ROUTE_KEY)

# Go on from the saved round if it was routed from the same inputs
set passes 0
set saved {}
if {[file exists $partial_odb] && [file exists $partial_key]} {
  set file [open $partial_key]
  set saved [read -nonewline $file]
  close $file
}
if {[llength $saved] == 3 && [lindex $saved 0] eq $key} {
  set passes [lindex $saved 1]
  puts "route_round: going on after $passes passes with [lindex $saved 2] violations"
  file copy -force $partial_odb $results/5_2_route_resume.odb
  load_design 5_2_route_resume.odb 5_1_grt.sdc
} else {
  file delete -force $partial_odb $partial_key $results/5_2_route_blocked.txt
  load_design 5_1_grt.odb 5_1_grt.sdc
  source_step_tcl PRE DETAIL_ROUTE
  if {![grt::have_routes]} {
    error "route_round: the database has no global routes"
  }
}
erase_non_stage_variables route
set_propagated_clock [all_clocks]

# Free the reset pins of a routed database
# On a routed database the router's pin access finds no access point on some
# small reset pins while their nets keep wires, and it stops (DRT-1231, first
# seen in the ECO stage). The wires come off every net that reaches a reset or
# set pin, and off any net named in an earlier stop, so that the router routes
# them again from their guides.
set blocked_file $results/5_2_route_blocked.txt
if {$passes > 0} {
  set blocked {}
  if {[file exists $blocked_file]} {
    set file [open $blocked_file]
    set blocked [split [read -nonewline $file] "\n"]
    close $file
  }
  set freed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set free [expr {[$net getName] in $blocked}]
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] in {RESET_B SET_B}} {
        set free 1
        break
      }
    }
    if {$free} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  puts "route_round: took the wires off $freed nets at reset pins and earlier stops"
}

# Router settings of the stock stage
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set route_args [list -output_drc $report -output_maze $results/maze.log -verbose 1]
foreach {name flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
    REPAIR_PDN_VIA_LAYER -repair_pdn_vias} {
  if {[env_var_exists_and_non_empty $name]} {
    lappend route_args $flag $::env($name)
  }
}

# Route one round, whose last pass has the index one below its count, or
# repair antennas and route their nets again
file delete -force $report
if {$::env(ROUTE_STEP) eq "antenna"} {
  set antenna_nets [check_antennas]
  puts "route_round: $antenna_nets nets break an antenna rule"
  if {$antenna_nets == 0 || ![repair_antennas]} {
    exit 0
  }
  log_cmd detailed_route {*}$route_args
} else {
  set round [expr {min($::env(ROUTE_ROUND_PASSES), $::env(ROUTE_MAX_PASSES) - $passes)}]
  set route [list detailed_route {*}$route_args -droute_end_iter [expr {$round - 1}]]
  if {[catch {tee -variable output $route} result]} {
    # Name the nets of pins without an access point for the next try
    set file [open $blocked_file a]
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
      set inst [[ord::get_db_block] findInst [file dirname $pin]]
      puts $file [[[$inst findITerm [file tail $pin]] getNet] getName]
    }
    close $file
    error $result
  }
  incr passes $round
}

# Count the markers in the router's report
if {![file exists $report]} {
  error "route_round: no marker report $report"
}
set file [open $report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file

# Save the round, the key last
write_db $partial_odb
set file [open $partial_key.part w]
puts $file [list $key $passes $violations]
close $file
file rename -force $partial_key.part $partial_key
puts "route_round: $violations violations after $passes passes"
