# Insertion delay of the clk_core tree

set check_name insertion_delay
set limit_ns 3.5
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] clock_paths.tcl]

if {$core_source ni {clk_hi clk_lo}} {
  check_fail "clk_core comes from $core_source; insertion delay is judged in cruise and approach"
}
set sinks [core_sinks]

# Find the stage pins of the source path
set leg_pin ""
foreach name {u_clocks.u_rate_mux.u_nand_a/A u_clocks.u_rate_mux.u_nand_b/A} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [clock_latency $pin $core_source rise max] ne ""} {
    set leg_pin $pin
  }
}
set rate_pin [get_pins -quiet u_clocks.u_rate_mux.u_nand_out/Y]
if {$leg_pin eq "" || [llength $rate_pin] != 1} {
  check_fail "$core_source does not reach the rate mux"
}

# Latency at a stage pin from the same edge of the clock, or a failure where
# that edge does not reach it
proc stage_latency {pin clock transition side} {
  set source_edge [expr {$transition eq "rise" ? "^" : "v"}]
  set latency [clock_latency $pin $clock $transition $side $source_edge]
  if {$latency eq ""} {
    check_fail "no $clock $transition arrival from the $transition edge at [get_full_name $pin]"
  }
  return $latency
}

# Arrivals along the path to one sink: leg end, rate mux, clk_core, the output
# of each of the five cells below clk_core (trunk buffer, root cell, root buffer,
# branch buffer, leaf) and the sink, with the root cell's name. Every stage is
# read on the edge that the sink captures on (fall for the kit's dfrtn), so a
# path that inverts anywhere fails.
proc path_arrivals {sink} {
  lassign $sink pin kind transition
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
  set outputs {}
  set below 0
  # The path lists its pins from the sink back to the clock source
  foreach step [lreverse [$path pins]] {
    if {$step eq $::core_root} {
      set below 1
    } elseif {$below && [get_property $step direction] eq "output"} {
      lappend outputs $step
    }
  }
  # Each falling-edge sink has a clock delay cell of its own between its leaf
  # and its clock pin (flow/clock_balance.tcl), which brings its fall to the
  # leaf's mean rise; its delay counts in the leaf stage
  if {[llength $outputs] == 6 && $transition eq "fall" && [string match fall_delay_* [get_name [[lindex $outputs end] instance]]]} {
    set outputs [lrange $outputs 0 end-1]
  }
  if {[llength $outputs] != 5} {
    check_fail "[get_full_name $pin] is [llength $outputs] cells below clk_core, and the budget has five"
  }
  set arrivals [list \
    [stage_latency $::leg_pin $::core_source $transition max] \
    [stage_latency $::rate_pin $::core_source $transition max] \
    [stage_latency $::core_root clk_core $transition max]]
  foreach output $outputs {
    lappend arrivals [stage_latency $output clk_core $transition max]
  }
  lappend arrivals [stage_latency $pin clk_core $transition max]
  return [list $arrivals [get_name [[lindex $outputs 1] instance]]]
}

# Stage delays from arrivals; the leaf stage runs from the branch buffer's
# output to the sink
proc stage_delays {arrivals} {
  set delays [list [lindex $arrivals 0]]
  foreach earlier [lrange $arrivals 0 end-2] later [lrange $arrivals 1 end-1] {
    lappend delays [expr {$later - $earlier}]
  }
  lset delays end [expr {[lindex $arrivals end] - [lindex $arrivals end-2]}]
  lappend delays [lindex $arrivals end]
  return $delays
}

# Find the latest sink in all and below each root cell
proc latest_sinks {sinks} {
  set latest {}
  foreach sink $sinks {
    lassign [path_arrivals $sink] arrivals root
    set total [lindex $arrivals end]
    foreach key [list all $root] {
      if {![dict exists $latest $key] || $total > [lindex [dict get $latest $key] 0]} {
        dict set latest $key [list $total $sink]
      }
    }
  }
  return $latest
}

puts "$check_name: tracing [llength $sinks] sinks"
set latest [latest_sinks $sinks]
set worst [dict get $latest all]
set insertion [lindex $worst 0]

# Measure the same paths without derates
set derated {}
dict for {key entry} $latest {
  dict set derated $key [stage_delays [lindex [path_arrivals [lindex $entry 1]] 0]]
}
unset_timing_derate
update_arrivals
set nominal {}
dict for {key entry} $latest {
  dict set nominal $key [stage_delays [lindex [path_arrivals [lindex $entry 1]] 0]]
}

# Report the breakdown against the specification's budget, which is late-derated
set stages {legs "rate mux" "test mux" trunk "root cell" "root buffer" branch leaf total}
set budget {0.10 0.21 0.21 0.50 0.65 0.65 0.60 0.55 3.47}
set groups [dict keys $latest]
set titles {}
foreach key $groups {
  if {$key eq "all"} {
    lappend titles latest
  } else {
    lappend titles [regsub {^u_clocks\.u_(gate_[a-z]+)\.u_icg(_[0-9]+)?$} $key {\1\2}]
  }
}
puts "$check_name: stage delays in ns as nominal/late-derated, against the late-derated budget"
puts [format "%-12s %6s  [string repeat {%-20s} [llength $groups]]" stage budget {*}$titles]
foreach stage $stages limit $budget index [lsearch -all $stages *] {
  set cells {}
  foreach key $groups {
    set value [lindex [dict get $nominal $key] $index]
    set late [lindex [dict get $derated $key] $index]
    lappend cells [format "%.3f/%.3f%s" $value $late [expr {$late > $limit ? " over" : ""}]]
  }
  puts [format "%-12s %6.3f  [string repeat {%-20s} [llength $groups]]" $stage $limit {*}$cells]
}
puts "$check_name: latest sink [get_full_name [lindex [lindex $worst 1] 0]] ([lindex [lindex $worst 1] 1])"

set verdict [expr {$insertion <= $limit_ns ? "PASS" : "FAIL"}]
puts [format "%s %s: insertion delay %.3f ns with the late derate, limit %.3f ns (%s, %s from %s)" \
  $verdict $check_name $insertion $limit_ns $corner [file rootname [file tail $constraints]] $core_source]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
