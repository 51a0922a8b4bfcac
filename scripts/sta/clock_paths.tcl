# Clock paths of the clk_core tree

# Time the design
proc update_arrivals {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}
update_arrivals

# Latency of one clock at a pin in ns, for one transition at the pin, or an empty
# string where the clock does not reach it. The side is min (early) or max (late);
# source_edge, where given, keeps only paths from that edge of the clock (^ or v).
proc clock_latency {pin clock transition side {source_edge ""}} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) (.*)$} $tag -> name edge rest]} {
      $paths finish
      check_fail "unparsed path tag at [get_full_name $pin]: $tag"
    }
    if {$name ne $clock || ![string match "(clock prop)*" $rest] || ($source_edge ne "" && $edge ne $source_edge)} {
      continue
    }
    set edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
    lappend found [expr {([$path arrival] - $edge_time) * 1e9}]
  }
  $paths finish
  if {![llength $found]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$found]
}

# Transition that a sink's setup checks are taken on
proc capture_transition {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "setup"} {
      foreach arc [$edge timing_arcs] {
        lappend found [$arc from_edge_name]
      }
    }
  }
  $edges finish
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    check_fail "[get_full_name $pin] has setup checks on [llength $found] transitions ($found)"
  }
  return $found
}

# Port clock that reaches clk_core in this mode
# A port clock stops at the generated clock's pin, so it is looked for at the
# inputs of the cell that drives clk_core.
set core_root [get_pins -quiet u_clocks.u_test_mux.u_nand_out/Y]
set root_inputs [get_pins -quiet {u_clocks.u_test_mux.u_nand_out/A u_clocks.u_test_mux.u_nand_out/B}]
if {[llength $core_root] != 1 || [llength $root_inputs] != 2} {
  check_fail "cell u_clocks.u_test_mux.u_nand_out is not in the database"
}
set core_sources {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin $root_inputs {
    foreach transition {rise fall} {
      if {$name ne "clk_core" && [clock_latency $pin $name $transition max] ne ""} {
        lappend core_sources $name
      }
    }
  }
}
set core_sources [lsort -unique $core_sources]
if {[llength $core_sources] != 1} {
  check_fail "clk_core is reached by [llength $core_sources] port clocks ($core_sources), expected one"
}
set core_source [lindex $core_sources 0]
puts "$check_name: clk_core comes from $core_source"

# Register and macro clock pins on the clk_core tree
proc core_sinks {} {
  set sinks {}
  foreach pin [sta::find_register_clk_pins [get_clocks clk_core] rise_fall 1 1] {
    set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macro" : "register"}]
    lappend sinks [list $pin $kind [capture_transition $pin]]
  }
  if {![llength $sinks]} {
    check_fail "clk_core reaches no register or macro clock pin"
  }

  # Check that every macro clock pin is among them
  set listed {}
  foreach sink $sinks {
    dict set listed [get_full_name [lindex $sink 0]] 1
  }
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set port [$pin liberty_port]
      if {$port ne "NULL" && [get_property $port is_clock] && ![dict exists $listed [get_full_name $pin]]} {
        check_fail "macro clock pin [get_full_name $pin] is not clocked by clk_core"
      }
    }
  }
  return $sinks
}
