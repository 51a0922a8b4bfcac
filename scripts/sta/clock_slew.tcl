# Slew at every clock-tree pin

set check_name clock_slew
source [file join [file dirname [info script]] session.tcl]
set mode [file rootname [file tail $constraints]]

# Collect the pins of every clock's network
# The nets come from the timer's own clock network, which follows buffers,
# inverters, muxes and gates down to the register and macro clock pins. Every pin
# on such a net counts, with the clock port where the net has one.
set clock_pins {}
set clock_counts {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[$clock is_virtual]} {
    continue
  }
  set nets [sta::find_clk_nets $clock]
  if {![llength $nets]} {
    check_fail "clock $name reaches no net"
  }
  set count 0
  foreach db_net $nets {
    set net [sta::find_net [$db_net getName]]
    if {$net eq "NULL" || $net eq ""} {
      check_fail "clock net [$db_net getName] is not in the timing graph"
    }
    set pins {}
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
      lappend pins [$iterator next]
    }
    $iterator finish
    set iterator [$net term_iterator]
    while {[$iterator has_next]} {
      lappend pins [[$iterator next] pin]
    }
    $iterator finish
    foreach pin $pins {
      if {![dict exists $clock_pins [get_full_name $pin]]} {
        dict set clock_pins [get_full_name $pin] $pin
        incr count
      }
    }
  }
  lappend clock_counts "$name [llength $nets] nets $count pins"
}
if {![dict size $clock_pins]} {
  check_fail "the mode has no clock pins"
}
puts "$check_name: [dict size $clock_pins] clock pins ([join $clock_counts {, }])"

# Read the timer's slew limit at every pin
# The timer applies the tightest of the SDC's limits and the Liberty limit of the
# pin. A pin without any limit is left out of its report.
puts "$check_name: reading the timer's max slew checks"
set pin_count [expr {[sta::network_leaf_pin_count] + [llength [get_ports *]]}]
sta::redirect_string_begin
report_check_types -max_slew -max_count $pin_count -digits 4 -no_line_splits
set report [sta::redirect_string_end]
set limits {}
set rows 0
foreach line [split $report \n] {
  if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> name limit slew slack status]} {
    dict set limits $name [list $limit $status]
    incr rows
  } elseif {[string trim $line] ni {"" "max slew"} && ![regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] && ![regexp {^-+$} $line]} {
    check_fail "unparsed line in the max slew report: $line"
  }
}
if {!$rows} {
  check_fail "the max slew report lists no pin"
}

# Check that every clock pin has a limit
set unlimited {}
dict for {name pin} $clock_pins {
  if {![dict exists $limits $name]} {
    lappend unlimited $name
  }
}
if {[llength $unlimited]} {
  check_fail "[llength $unlimited] of [dict size $clock_pins] clock pins have no slew limit, for example [lindex $unlimited 0] ($corner, $mode)"
}

# Compare the late slew, rise and fall, with each limit
set results {}
set disagree 0
dict for {name pin} $clock_pins {
  lassign [dict get $limits $name] limit status
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    check_fail "no slew at $name"
  }
  set edge [expr {$rise >= $fall ? "rise" : "fall"}]
  set slew [expr {max($rise, $fall)}]
  set over [expr {$slew > $limit}]
  if {$over != ($status eq "VIOLATED")} {
    incr disagree
  }
  lappend results [list [expr {$limit - $slew}] $slew $limit $name $edge $over]
}
set results [lsort -real -index 0 $results]

# Count the limits that apply
set limit_counts {}
foreach result $results {
  dict incr limit_counts [lindex $result 2]
}
set limit_list {}
foreach limit [lsort -real [dict keys $limit_counts]] {
  lappend limit_list "$limit ns at [dict get $limit_counts $limit]"
}
puts "$check_name: limits [join $limit_list {, }]"

# Report the pins over their limit, worst first
set over_count 0
foreach result $results {
  incr over_count [lindex $result 5]
}
set largest [lindex [lsort -real -decreasing -index 1 $results] 0]
puts [format "%s: largest slew %.4f ns at %s (%s), limit %.4f ns" $check_name \
  [lindex $largest 1] [lindex $largest 3] [lindex $largest 4] [lindex $largest 2]]
puts "$check_name: $over_count of [llength $results] clock pins over their limit"
foreach result [lrange $results 0 [expr {min($over_count, 20) - 1}]] {
  lassign $result margin slew limit name edge
  puts [format "  %-60s %.4f ns %s, limit %.4f ns" $name $slew $edge $limit]
}
if {$over_count > 20} {
  puts "  and [expr {$over_count - 20}] more"
}
if {$disagree} {
  check_fail "the timer's verdict differs from the measured slew at $disagree clock pins"
}

# Judge the pin with the least margin
lassign [lindex $results 0] margin slew limit name
set verdict [expr {$over_count ? "FAIL" : "PASS"}]
puts [format "%s %s: worst clock-path slew %.4f ns at %s, limit %.4f ns (%s, %s, %d of %d pins over)" \
  $verdict $check_name $slew $name $limit $corner $mode $over_count [llength $results]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
