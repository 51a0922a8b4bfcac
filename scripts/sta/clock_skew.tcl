# Skew of the clk_core tree

set check_name clock_skew
set limit_ns 0.6
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] clock_paths.tcl]

# List the sinks with the edge that each captures on
# A falling-edge sink (the kit's dfrtn) is timed from the fall latency at its pin.
set sinks [core_sinks]
set macros 0
set falling 0
set sink_edges {}
foreach sink $sinks {
  lassign $sink pin kind transition
  if {$kind eq "macro"} {
    incr macros
  }
  if {$transition eq "fall"} {
    incr falling
  }
  dict set sink_edges [get_full_name $pin] $transition
}
puts "$check_name: [expr {[llength $sinks] - $macros}] register and $macros macro clock pins on clk_core, $falling of them on the falling edge"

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
    if {[dict exists $::sink_edges $name]} {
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

# Latest and earliest arrival of one edge at a pin
# Only paths from the same edge of clk_core count, so that a pin behind an
# inverting cell of any name fails here.
proc edge_arrivals {name edge} {
  set pin [get_pins $name]
  set source_edge [expr {$edge eq "rise" ? "^" : "v"}]
  set late [clock_latency $pin clk_core $edge max $source_edge]
  set early [clock_latency $pin clk_core $edge min $source_edge]
  if {$late eq "" || $early eq ""} {
    check_fail "no clk_core $edge arrival from the $edge edge at $name"
  }
  return [list $late $early]
}

# Children that carry one edge, as {arrival name index}, best first
proc ranked {summaries edge side} {
  set entries {}
  set index 0
  foreach summary $summaries {
    if {[dict exists $summary $edge]} {
      lassign [dict get $summary $edge] late late_name early early_name
      if {$side eq "late"} {
        lappend entries [list $late $late_name $index]
      } else {
        lappend entries [list $early $early_name $index]
      }
    }
    incr index
  }
  return [lsort -real [expr {$side eq "late" ? "-decreasing" : "-increasing"}] -index 0 $entries]
}

# Find the worst pair of sinks for each pair of edges
# For two sinks whose clock paths part at a node, the late derate counts from the
# node to the later sink and the early derate from the node to the earlier one.
# The timer removes the pessimism of the shared path in the same way (common
# path pessimism removal), since no timing path sees it. A node's summary holds,
# for each edge, the latest and earliest sink below it.
proc worst_pair {node} {
  lassign $node name children
  foreach edge {rise fall} {
    lassign [edge_arrivals $name $edge] late early
    dict set credit "$edge $edge" [expr {$late - $early}]
  }

  # Credit a pair of a rising-edge and a falling-edge sink with the smaller of the
  # rise and fall credits. The shared cells carry a rise to one sink and a fall to
  # the other, so the true credit lies between the two and this one is no larger.
  set mixed [expr {min([dict get $credit "rise rise"], [dict get $credit "fall fall"])}]
  dict set credit "rise fall" $mixed
  dict set credit "fall rise" $mixed

  set summaries {}
  set worst {}
  foreach child $children {
    lassign $child kind value
    if {$kind eq "sink"} {
      set edge [dict get $::sink_edges $value]
      lassign [edge_arrivals $value $edge] late early
      lappend summaries [dict create $edge [list $late $value $early $value]]
      incr ::traced
    } else {
      lassign [worst_pair $value] summary below
      lappend summaries $summary
      dict for {edges entry} $below {
        if {![dict exists $worst $edges] || [lindex $entry 0] > [lindex [dict get $worst $edges] 0]} {
          dict set worst $edges $entry
        }
      }
    }
  }

  # Pair the latest child with the earliest other child at this node
  if {[llength $summaries] > 1} {
    foreach late_edge {rise fall} {
      set by_late [lrange [ranked $summaries $late_edge late] 0 1]
      foreach early_edge {rise fall} {
        set by_early [lrange [ranked $summaries $early_edge early] 0 1]
        set edges "$late_edge $early_edge"
        foreach late_child $by_late {
          foreach early_child $by_early {
            lassign $late_child late late_name late_index
            lassign $early_child early early_name early_index
            if {$late_index == $early_index} {
              continue
            }
            set skew [expr {$late - $early - [dict get $credit $edges]}]
            if {![dict exists $worst $edges] || $skew > [lindex [dict get $worst $edges] 0]} {
              dict set worst $edges [list $skew $late_name $early_name $name]
            }
          }
        }
      }
    }
  }

  # Merge the children's summaries for each edge
  set merged {}
  foreach summary $summaries {
    dict for {edge entry} $summary {
      if {![dict exists $merged $edge]} {
        dict set merged $edge $entry
        continue
      }
      lassign [dict get $merged $edge] late late_name early early_name
      if {[lindex $entry 0] > $late} {
        lassign $entry late late_name
      }
      if {[lindex $entry 2] < $early} {
        lassign [lrange $entry 2 3] early early_name
      }
      dict set merged $edge [list $late $late_name $early $early_name]
    }
  }
  return [list $merged $worst]
}

# Worst pairs by edges, the worst of them first, and the spread over the whole path
proc measure {tree} {
  set ::traced 0
  lassign [worst_pair $tree] summary worst
  if {$::traced != [dict size $::sink_edges]} {
    check_fail "the tree below clk_core reaches $::traced of [dict size $::sink_edges] sinks"
  }
  if {![dict size $worst]} {
    check_fail "the tree below clk_core has no pair of sinks"
  }
  set pairs {}
  dict for {edges entry} $worst {
    lappend pairs [list $edges {*}$entry]
  }
  set pairs [lsort -real -decreasing -index 1 $pairs]
  set latest {-1e9 {}}
  set earliest {1e9 {}}
  dict for {edge entry} $summary {
    lassign $entry late late_name early early_name
    if {$late > [lindex $latest 0]} {
      set latest [list $late $late_name]
    }
    if {$early < [lindex $earliest 0]} {
      set earliest [list $early $early_name]
    }
  }
  return [list $pairs [expr {[lindex $latest 0] - [lindex $earliest 0]}] [lindex $latest 1] [lindex $earliest 1]]
}

# Name of a sink with its edge
proc sink_label {name} {
  return "$name ([dict get $::sink_edges $name])"
}

lassign [measure $tree] pairs whole_path whole_latest whole_earliest
lassign [lindex $pairs 0] - skew late_sink early_sink common

unset_timing_derate
update_arrivals
lassign [measure $tree] nominal_pairs
lassign [lindex $nominal_pairs 0] - nominal_skew nominal_late nominal_early nominal_common

# Report
puts [format "%s: with derates below the common point %.3f ns, from %s to %s, parting at %s" \
  $check_name $skew [sink_label $early_sink] [sink_label $late_sink] $common]
puts [format "%s: without derates %.3f ns, from %s to %s, parting at %s" \
  $check_name $nominal_skew [sink_label $nominal_early] [sink_label $nominal_late] $nominal_common]
foreach pair $pairs {
  lassign $pair edges figure late_name early_name parting
  lassign $edges late_edge early_edge
  puts [format "%s: later sink on the %s edge, earlier on the %s edge, with derates %.3f ns, from %s to %s, parting at %s" \
    $check_name $late_edge $early_edge $figure $early_name $late_name $parting]
}
puts [format "%s: with derates over the whole path from the port %.3f ns, from %s to %s (for comparison)" \
  $check_name $whole_path [sink_label $whole_earliest] [sink_label $whole_latest]]

set verdict [expr {$skew <= $limit_ns ? "PASS" : "FAIL"}]
puts [format "%s %s: clk_core skew %.3f ns with derates below the common point, %.3f ns without, limit %.3f ns (%s, %s from %s, %d pins, %d on the falling edge)" \
  $verdict $check_name $skew $nominal_skew $limit_ns $corner [file rootname [file tail $constraints]] $core_source [llength $sinks] $falling]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
