# Detailed route in rounds

# The route runs for hours, and a stopped run used to lose all of them. It now
# runs in rounds of ROUTE_ROUND_PASSES passes, each in a session of its own
# (flow/route_round.tcl), which saves the database. A later run with the same
# inputs (ROUTE_KEY, the stage's input hash) goes on from the saved round. The
# router keeps the wires that it reads and works only where markers remain, but
# it starts its own sequence of passes again in every round. A second route in
# one session counted every marker twice and cleared none, hence a session a
# round.
source $::env(SCRIPTS_DIR)/load.tcl

set results $::env(RESULTS_DIR)
set partial_key $results/5_2_route_partial.key
set round_script [file join [file dirname [file normalize [info script]]] route_round.tcl]

# Read the saved round's key, passes and violations
proc saved_round {file_name} {
  if {![file exists $file_name]} {
    return {}
  }
  set file [open $file_name]
  set saved [read -nonewline $file]
  close $file
  return $saved
}

# Run one round in a session of its own
# A round that stops on a pin without an access point names its net, and the
# next try takes that net's wires off too, up to three tries a round.
proc run_round {} {
  global round_script
  set blocked_file $::env(RESULTS_DIR)/5_2_route_blocked.txt
  for {set try 1} {1} {incr try} {
    set before [expr {[file exists $blocked_file] ? [file size $blocked_file] : 0}]
    if {![catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $round_script >@ stdout 2>@ stderr} result]} {
      return
    }
    set after [expr {[file exists $blocked_file] ? [file size $blocked_file] : 0}]
    if {$try == 3 || $after == $before} {
      error "route_detail: round failed: $result"
    }
    puts "route_detail: round stopped on a pin without an access point, trying again"
  }
}

# Route round by round until no marker is left or the passes run out
while {1} {
  set saved [saved_round $partial_key]
  if {[llength $saved] == 3 && [lindex $saved 0] eq $::env(ROUTE_KEY)} {
    lassign $saved key passes violations
    puts "route_detail: $violations violations after $passes passes"
    if {$violations == 0 || $passes >= $::env(ROUTE_MAX_PASSES)} {
      break
    }
  }
  set ::env(ROUTE_STEP) route
  run_round
}

# Repair the antennas that the routes break, a session a round
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set ::env(ROUTE_STEP) antenna
  for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
    set before [file mtime $partial_key]
    run_round
    if {[file mtime $partial_key] == $before} {
      break
    }
  }
}

# Finish from the last round
file copy -force $results/5_2_route_partial.odb $results/5_2_route_rounds.odb
load_design 5_2_route_rounds.odb 5_1_grt.sdc
source_step_tcl POST DETAIL_ROUTE
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "route_detail: the design has unrouted nets"
}
report_design_area
write_db $results/5_2_route.odb
