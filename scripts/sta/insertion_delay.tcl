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
set gate_cells [get_cells -quiet -filter "ref_name =~ *sdlclkp*" u_clocks.u_gate_*]
if {[llength $gate_cells] != 3} {
  check_fail "expected three root gates u_clocks.u_gate_*, found [llength $gate_cells]"
}
set gate_inputs {}
foreach cell $gate_cells {
  set input [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  set output [get_pins -quiet -of_objects $cell -filter "lib_pin_name == GCLK"]
  if {[llength $input] != 1 || [llength $output] != 1} {
    check_fail "root gate [get_full_name $cell] has no CLK and GCLK pins"
  }
  dict set gate_inputs [get_full_name $input] [list $input $output]
}

# Latency at a stage pin, or a failure where the clock does not reach it
proc stage_latency {pin clock transition side} {
  set latency [clock_latency $pin $clock $transition $side]
  if {$latency eq ""} {
    check_fail "no $clock arrival at [get_full_name $pin]"
  }
  return $latency
}

# Arrivals along the path to one sink: leg end, rate mux, clk_core, root gate in
# and out (empty for a sink without a root gate), sink
proc path_arrivals {sink} {
  lassign $sink pin kind transition
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
  set gate {}
  foreach step [$path pins] {
    set name [get_full_name $step]
    if {[dict exists $::gate_inputs $name]} {
      set gate [dict get $::gate_inputs $name]
    }
  }
  set arrivals [list \
    [stage_latency $::leg_pin $::core_source rise max] \
    [stage_latency $::rate_pin $::core_source rise max] \
    [stage_latency $::core_root clk_core rise max]]
  if {[llength $gate]} {
    lappend arrivals [stage_latency [lindex $gate 0] clk_core rise max]
    lappend arrivals [stage_latency [lindex $gate 1] clk_core rise max]
  } else {
    lappend arrivals {} {}
  }
  lappend arrivals [stage_latency $pin clk_core $transition max]
  return [list $arrivals [expr {[llength $gate] ? [get_name [[lindex $gate 0] instance]] : ""}]]
}

# Stage delays from arrivals, with the test mux taking the wire from the rate mux
# and the trunk running to the root gate, or to the sink where there is none
proc stage_delays {arrivals} {
  lassign $arrivals leg rate core gate_in gate_out sink
  if {$gate_in eq ""} {
    return [list $leg [expr {$rate - $leg}] [expr {$core - $rate}] [expr {$sink - $core}] {} {} $sink]
  }
  return [list $leg [expr {$rate - $leg}] [expr {$core - $rate}] [expr {$gate_in - $core}] \
    [expr {$gate_out - $gate_in}] [expr {$sink - $gate_out}] $sink]
}

# Find the latest sink in all, behind each root gate and without a root gate
proc latest_sinks {sinks} {
  set latest {}
  foreach sink $sinks {
    lassign [path_arrivals $sink] arrivals gate
    set group [expr {$gate eq "" ? "ungated" : $gate}]
    set total [lindex $arrivals end]
    foreach key [list all $group] {
      if {![dict exists $latest $key] || $total > [lindex [dict get $latest $key] 0]} {
        dict set latest $key [list $total $sink $gate]
      }
    }
  }
  return $latest
}

puts "$check_name: tracing [llength $sinks] sinks"
set latest [latest_sinks $sinks]
set worst [dict get $latest all]
set insertion [lindex $worst 0]

# Measure the same paths without derates for the budget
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

# Report the breakdown against the budget in nominal delay
set stages {legs "rate mux" "test mux" trunk "root gate" tree total}
set budget {0.3 0.2 0.2 0.6 0.4 1.6 3.3}
set groups [dict keys $latest]
set titles {}
foreach key $groups {
  if {$key eq "all"} {
    lappend titles latest
  } elseif {$key eq "ungated"} {
    lappend titles "no root gate"
  } else {
    lappend titles [regsub {^u_clocks\.u_(gate_\w+)\.u_icg$} $key {\1}]
  }
}
puts "$check_name: stage delays in ns as nominal/late-derated, against the nominal budget"
puts [format "%-10s %6s  [string repeat {%-20s} [llength $groups]]" stage budget {*}$titles]
foreach stage $stages limit $budget index [lsearch -all $stages *] {
  set cells {}
  foreach key $groups {
    set value [lindex [dict get $nominal $key] $index]
    set late [lindex [dict get $derated $key] $index]
    if {$value eq ""} {
      lappend cells "-"
    } else {
      lappend cells [format "%.3f/%.3f%s" $value $late [expr {$value > $limit ? " over" : ""}]]
    }
  }
  puts [format "%-10s %6.3f  [string repeat {%-20s} [llength $groups]]" $stage $limit {*}$cells]
}
puts "$check_name: latest sink [get_full_name [lindex [lindex $worst 1] 0]] ([lindex [lindex $worst 1] 1])"
puts "$check_name: without a root gate, the trunk runs from clk_core to the sink"

set verdict [expr {$insertion <= $limit_ns ? "PASS" : "FAIL"}]
puts [format "%s %s: insertion delay %.3f ns with the late derate, limit %.3f ns (%s, %s from %s)" \
  $verdict $check_name $insertion $limit_ns $corner [file rootname [file tail $constraints]] $core_source]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
