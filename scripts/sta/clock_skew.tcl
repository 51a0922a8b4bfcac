# Skew of the clk_core tree

set check_name clock_skew
set limit_ns 0.6
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] clock_paths.tcl]

set sinks [core_sinks]
set macros 0
foreach sink $sinks {
  if {[lindex $sink 1] eq "macro"} {
    incr macros
  }
}
puts "$check_name: [expr {[llength $sinks] - $macros}] register and $macros macro clock pins on clk_core"

# Measure every sink's latency
# The judged skew takes the late derate on the latest arrival and the early derate
# on the earliest, as sign-off times the tree. The figure without derates follows
# for the record.
proc measure {sinks} {
  set late {}
  set early {}
  foreach sink $sinks {
    lassign $sink pin kind transition
    set name [get_full_name $pin]
    foreach side {max min} bucket {late early} {
      set latency [clock_latency $pin clk_core $transition $side]
      if {$latency eq ""} {
        check_fail "no clk_core arrival at $name"
      }
      lappend $bucket [list $latency $name $kind]
    }
  }
  set latest [lindex [lsort -real -decreasing -index 0 $late] 0]
  set earliest [lindex [lsort -real -index 0 $early] 0]
  return [list $latest $earliest]
}

lassign [measure $sinks] latest earliest
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

unset_timing_derate
update_arrivals
lassign [measure $sinks] nominal_latest nominal_earliest
set nominal_skew [expr {[lindex $nominal_latest 0] - [lindex $nominal_earliest 0]}]

# Report
puts [format "%s: latest   %.3f ns late-derated at %s (%s)" $check_name {*}$latest]
puts [format "%s: earliest %.3f ns early-derated at %s (%s)" $check_name {*}$earliest]
puts [format "%s: without derates %.3f ns, from %.3f ns at %s to %.3f ns at %s" $check_name \
  $nominal_skew [lindex $nominal_earliest 0] [lindex $nominal_earliest 1] \
  [lindex $nominal_latest 0] [lindex $nominal_latest 1]]

set verdict [expr {$skew <= $limit_ns ? "PASS" : "FAIL"}]
puts [format "%s %s: clk_core skew %.3f ns, limit %.3f ns (%s, %s from %s, %d pins)" \
  $verdict $check_name $skew $limit_ns $corner [file rootname [file tail $constraints]] $core_source [llength $sinks]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
