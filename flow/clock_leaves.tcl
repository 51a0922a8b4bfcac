# Clock tree leaves

# Every register and macro clock pin of a tree gets its clock from a leaf cell
# beside it: a clkbuf_8 where the pin sits on the tree's own net, or a copy of its
# local clock gate where it sits behind one. A gate whose registers spread is
# cloned for each group of them, with the original's enable and test enable, so
# that the gate stands at the leaf level and adds no level to the tree. The
# branches (flow/clock_branches.tcl) then feed the leaves.
source flow/clock_groups.tcl
set block [ord::get_db_block]

# Leaf targets: estimated net load in pF and wire length in um
# The sign-off limits the slew at register clock pins to 150 ps at tt. Leaves of
# 0.1 pF (about 19 registers) reached 225 ps on global routes (run rel11), so a
# buffer leaf takes half of that. A gate's sdlclkp_4 reached 157 ps at 0.035 pF
# (trial cE), and 147.7 ps at 0.03 pF (u_report.u_gate_write.u_icg_11 in run
# rel25 at global route), so a gate leaf takes 0.025 pF.
set leaf_buffer sky130_fd_sc_hd__clkbuf_8
set leaf_load {buffer 0.05 gate 0.025}
set leaf_span 240.0

# Find the registers on port paths, by interface
# The interface is the port name up to its first underscore. The scan ports are
# left out, since they are timed in shift only, where every chain is slow.
proc port_registers {} {
  set found {}
  set inputs [get_ports -quiet -filter "direction == input" *]
  set outputs [get_ports -quiet -filter "direction == output" *]

  # Read each search's paths before the next, which frees them
  foreach search [list \
    [list -from $inputs -endpoint_path_count 1] \
    [list -to $outputs -endpoint_path_count 4 -unique_paths_to_endpoint]] {
    foreach path [find_timing_paths {*}$search -group_path_count 10000] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      foreach {port pin} [list $start $end $end $start] {
        if {![$port is_top_level_port] || [$pin is_top_level_port]} {
          continue
        }
        set interface [lindex [split [get_full_name $port] {_[}] 0]
        if {$interface ne "scan"} {
          dict set found [[sta::sta_to_db_inst [$pin instance]] getName] $interface
        }
      }
    }
  }
  return $found
}

set ::clock_ports [port_registers]
if {![dict size $::clock_ports]} {
  error "clock_leaves: no register on a port path; are the constraints read?"
}
puts "clock_leaves: [dict size $::clock_ports] registers on port paths ([lsort -unique [dict values $::clock_ports]])"

# Pin load from the Liberty view
proc pin_load {term} {
  set name "[[[$term getInst] getMaster] getName]/[[$term getMTerm] getName]"
  if {![info exists ::pin_loads($name)]} {
    set port [lindex [get_lib_pins -quiet */$name] 0]
    if {$port eq ""} {
      error "clock_leaves: no Liberty pin $name"
    }
    set ::pin_loads($name) [get_property $port capacitance]
  }
  return $::pin_loads($name)
}

# Split the sinks of a clock net into leaf groups near the target load
# The registers of each port interface start a group of their own, which the
# nearest other sinks fill up to the target, so that the interface shares one
# leaf without making it light. A group left under half the target joins the
# nearest group that stays within a third over it.
proc leaf_groups {net target span} {
  set sets {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    if {![clock_is_sink $term]} {
      error "clock_leaves: [[$term getInst] getName] on [$net getName] is neither a register nor a gate"
    }
    set inst [[$term getInst] getName]
    set key [expr {[dict exists $::clock_ports $inst] ? [dict get $::clock_ports $inst] : ""}]
    lassign [clock_pin_xy $term] x y
    dict lappend sets $key [list $term $x $y [pin_load $term]]
  }
  set rest [expr {[dict exists $sets ""] ? [dict get $sets ""] : {}}]
  set groups {}
  dict for {key items} $sets {
    if {$key eq ""} {
      continue
    }
    foreach group [clock_split $items $target $span] {
      lassign [clock_centroid $group] x y
      set rest [lsort -real -index 4 [lmap item $rest {list {*}[lrange $item 0 3] [expr {hypot([lindex $item 1] - $x, [lindex $item 2] - $y)}]}]]
      while {[llength $rest] && [clock_net_load $group] < 0.8 * $target
          && [clock_wire_length [lmap item [concat $group [lrange $rest 0 0]] {lrange $item 1 2}]] <= $span} {
        set rest [lassign $rest nearest]
        lappend group [lrange $nearest 0 3]
      }
      set rest [lmap item $rest {lrange $item 0 3}]
      lappend groups $group
    }
  }
  if {[llength $rest]} {
    set groups [concat $groups [clock_split $rest $target $span]]
  }

  # Merge light groups into their nearest neighbours
  set merged 1
  while {$merged && [llength $groups] > 1} {
    set merged 0
    for {set k 0} {$k < [llength $groups]} {incr k} {
      set group [lindex $groups $k]
      if {[clock_net_load $group] >= 0.5 * $target} {
        continue
      }
      lassign [clock_centroid $group] x y
      set best -1
      set best_distance 1e9
      for {set j 0} {$j < [llength $groups]} {incr j} {
        if {$j == $k} {
          continue
        }
        lassign [clock_centroid [lindex $groups $j]] other_x other_y
        set distance [expr {hypot($other_x - $x, $other_y - $y)}]
        set joined [concat [lindex $groups $j] $group]
        if {$distance < $best_distance && [clock_net_load $joined] <= 1.33 * $target
            && [clock_wire_length [lmap item $joined {lrange $item 1 2}]] <= $span} {
          set best $j
          set best_distance $distance
        }
      }
      if {$best >= 0} {
        lset groups $best [concat [lindex $groups $best] $group]
        set groups [lreplace $groups $k $k]
        set merged 1
        break
      }
    }
  }
  return $groups
}

# Record the gates in front of every sink
set ::clock_gating_before {}
foreach top $::clock_tops {
  set ::clock_gating_before [dict merge $::clock_gating_before [clock_gating [$block findNet $top]]]
}

# Build the leaves of each tree
set ::clock_leaves {}
foreach tree $::clock_trees {
  lassign $tree name net_name
  set net [$block findNet $net_name]

  # Separate the tree's own sinks from the local gates
  set gates {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal] && [clock_is_gate [$term getInst]]} {
      lappend gates [$term getInst]
    }
  }
  foreach gate $gates {
    [$gate findITerm CLK] disconnect
  }

  # Give each group of the tree's own sinks a buffer
  set count 0
  set gate_count 0
  set clones 0
  set leaves {}
  foreach group [leaf_groups $net [dict get $leaf_load buffer] $leaf_span] {
    lassign [clock_centroid $group] x y
    set buffer [clock_cell clk_leaf_${name}_$count $leaf_buffer $x $y]
    set leaf_net [clock_new_net ${net_name}_leaf_$count]
    foreach item $group {
      set term [lindex $item 0]
      $term disconnect
      $term connect $leaf_net
    }
    [$buffer findITerm X] connect $leaf_net
    lappend leaves [list [$buffer getName] $x $y [dict get $::clock_input_cap $leaf_buffer]]
    incr count
  }

  # Give each group behind a local gate a copy of the gate
  # The original takes the first group and keeps its output net.
  foreach gate $gates {
    set gate_net [[$gate findITerm GCLK] getNet]
    set groups [leaf_groups $gate_net [dict get $leaf_load gate] $leaf_span]
    set master [[$gate getMaster] getName]
    set enable [[$gate findITerm GATE] getNet]
    set test_enable [[$gate findITerm SCE] getNet]
    set k 0
    foreach group $groups {
      lassign [clock_centroid $group] x y
      if {$k == 0} {
        set leaf $gate
        set dbu [$block getDefUnits]
        $leaf setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        set leaf_net $gate_net
      } else {
        set leaf [clock_cell "[$gate getName]_$k" $master $x $y]
        [$leaf findITerm GATE] connect $enable
        [$leaf findITerm SCE] connect $test_enable
        set leaf_net [clock_new_net "[$gate_net getName]_$k"]
        [$leaf findITerm GCLK] connect $leaf_net
        foreach item $group {
          set term [lindex $item 0]
          $term disconnect
          $term connect $leaf_net
        }
        incr clones
      }
      lappend leaves [list [$leaf getName] $x $y [dict get $::clock_input_cap $master]]
      incr k
    }
    incr gate_count
  }
  dict set ::clock_leaves $name $leaves
  puts "clock_leaves: $name: $count buffers, $gate_count local gates with $clones copies"
}
global_connect
