# Skew of the clk_core tree

set check_name clock_skew
set limit_ns 0.6
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] clock_paths.tcl]

set sinks [core_sinks]
set macros 0
set sink_names {}
foreach sink $sinks {
  lassign $sink pin kind transition
  if {$kind eq "macro"} {
    incr macros
  }
  if {$transition ne "rise"} {
    check_fail "[get_full_name $pin] captures on the falling edge, which this check does not trace"
  }
  dict set sink_names [get_full_name $pin] $kind
}
puts "$check_name: [expr {[llength $sinks] - $macros}] register and $macros macro clock pins on clk_core"

# Timer pin of a database pin
proc timer_pin {term} {
  set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  if {[llength $pin] != 1} {
    check_fail "pin [[$term getInst] getName]/[[$term getMTerm] getName] is not in the timing graph"
  }
  return $pin
}

# Trace the tree from clk_core down to the sinks
# Each node is the driver pin of a clock net. Its children are the sinks on the
# net and the nodes at the outputs of the cells that the net clocks.
proc trace_node {term} {
  set children {}
  foreach load [[$term getNet] getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    set name [get_full_name [timer_pin $load]]
    if {[dict exists $::sink_names $name]} {
      lappend children [list sink $name]
      continue
    }
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      set pin [timer_pin $out]
      if {[clock_latency $pin clk_core rise max] eq ""} {
        continue
      }
      if {[string match *inv* [[$inst getMaster] getName]]} {
        check_fail "[$inst getName] inverts clk_core, which this check does not trace"
      }
      lappend children [list node [trace_node $out]]
    }
  }
  if {![llength $children]} {
    check_fail "[get_full_name [timer_pin $term]] drives no clk_core sink"
  }
  return [list [get_full_name [timer_pin $term]] $children]
}
set root_term [[$block findInst u_clocks.u_test_mux.u_nand_out] findITerm Y]
set tree [trace_node $root_term]

# Find the pair of sinks with the largest skew
# For two sinks whose clock paths part at a node, the late derate counts from the
# node to the later sink and the early derate from the node to the earlier one.
# The timer removes the pessimism of the shared path in the same way (common
# path pessimism removal), since no timing path sees it.
proc worst_pair {node} {
  lassign $node name children
  set pin [get_pins $name]
  set late_here [clock_latency $pin clk_core rise max]
  set early_here [clock_latency $pin clk_core rise min]
  if {$late_here eq "" || $early_here eq ""} {
    check_fail "no clk_core arrival at $name"
  }
  set summaries {}
  set worst {-1e9 {} {} {}}
  foreach child $children {
    lassign $child kind value
    if {$kind eq "sink"} {
      set sink_pin [get_pins $value]
      set late [clock_latency $sink_pin clk_core rise max]
      set early [clock_latency $sink_pin clk_core rise min]
      if {$late eq "" || $early eq ""} {
        check_fail "no clk_core arrival at $value"
      }
      lappend summaries [list $late $value $early $value]
      incr ::traced
    } else {
      lassign [worst_pair $value] summary below
      lappend summaries $summary
      if {[lindex $below 0] > [lindex $worst 0]} {
        set worst $below
      }
    }
  }

  # Pair the latest child with the earliest other child at this node
  set by_late [lsort -real -decreasing -index 0 $summaries]
  set by_early [lsort -real -index 2 $summaries]
  if {[llength $summaries] > 1} {
    foreach late_child [lrange $by_late 0 1] {
      foreach early_child [lrange $by_early 0 1] {
        if {$late_child eq $early_child} {
          continue
        }
        set skew [expr {[lindex $late_child 0] - [lindex $early_child 2] - ($late_here - $early_here)}]
        if {$skew > [lindex $worst 0]} {
          set worst [list $skew [lindex $late_child 1] [lindex $early_child 3] $name]
        }
      }
    }
  }
  lassign [lindex $by_late 0] late late_name
  lassign [lindex $by_early 0] - - early early_name
  return [list [list $late $late_name $early $early_name] $worst]
}

proc measure {tree} {
  set ::traced 0
  lassign [worst_pair $tree] summary worst
  if {$::traced != [dict size $::sink_names]} {
    check_fail "the tree below clk_core reaches $::traced of [dict size $::sink_names] sinks"
  }
  lassign $summary latest latest_name earliest earliest_name
  return [list $worst [expr {$latest - $earliest}] $latest_name $earliest_name]
}

lassign [measure $tree] worst whole_path whole_latest whole_earliest
lassign $worst skew late_sink early_sink common

unset_timing_derate
update_arrivals
lassign [measure $tree] nominal_worst
lassign $nominal_worst nominal_skew nominal_late nominal_early nominal_common

# Report
puts [format "%s: with derates below the common point %.3f ns, from %s to %s, parting at %s" \
  $check_name $skew $early_sink $late_sink $common]
puts [format "%s: without derates %.3f ns, from %s to %s, parting at %s" \
  $check_name $nominal_skew $nominal_early $nominal_late $nominal_common]
puts [format "%s: with derates over the whole path from the port %.3f ns, from %s to %s (for comparison)" \
  $check_name $whole_path $whole_earliest $whole_latest]

set verdict [expr {$skew <= $limit_ns ? "PASS" : "FAIL"}]
puts [format "%s %s: clk_core skew %.3f ns with derates below the common point, %.3f ns without, limit %.3f ns (%s, %s from %s, %d pins)" \
  $verdict $check_name $skew $nominal_skew $limit_ns $corner [file rootname [file tail $constraints]] $core_source [llength $sinks]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
