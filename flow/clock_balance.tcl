# Clock tree balance

# The tree has the same number of cells on the way to every sink, but their loads
# differ by about a factor of two. Insertion delay is set by the latest sink, so
# the balance only slows the rest. Each level, from the root down, gives every
# cell the slowest size whose latest sink below stays no later than the latest
# sink of the tree as built, within the slew limit. No cell is added. Gates and
# the host mux keep their cells. The arrivals are read late at the slow corner.
source flow/clock_groups.tcl
set block [ord::get_db_block]
set balance_buffers {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2
}
set slew_limit 0.6

# Register clock pins must stay within 150 ps at tt, which a leaf downsized to
# clkbuf_2 missed at 436 ps on global routes (run rel11). At 0.22 ns at ss on
# placement estimates, 474 pins of clkbuf_4 leaves still read up to 176 ps at
# tt on global routes (trial cRw36). At 0.18 ns a clkbuf_4 leaf read 121 ps at
# tt on global routes in run rel25, and the same leaf read 150.68 ps in the
# sign-off of the same flow's layout on other machines, so the sinks are held
# to 0.15 ns.
set sink_slew_limit 0.15
sta::worst_slack_cmd max

# Late rise arrival and slew at a pin in ns
proc balance_pin {term} {
  return [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

proc balance_arrival {term} {
  set arrival [get_property [balance_pin $term] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "clock_balance: no clock arrival at [get_full_name [balance_pin $term]]"
  }
  return $arrival
}

proc balance_slew {term} {
  set pin [balance_pin $term]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc balance_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  error "clock_balance: [$inst getName] has no output"
}

# Loads of a cell's output net
proc balance_loads {inst} {
  set loads {}
  foreach term [[[balance_output $inst] getNet] getITerms] {
    if {![$term isOutputSignal]} {
      lappend loads $term
    }
  }
  return $loads
}

# Register and macro clock pins below a cell
proc balance_sinks {inst} {
  set sinks {}
  foreach term [balance_loads $inst] {
    if {[clock_is_sink $term]} {
      lappend sinks $term
    } else {
      set sinks [concat $sinks [balance_sinks [$term getInst]]]
    }
  }
  return $sinks
}

# Mean and largest delay from a cell's clock input to the sinks below it, and
# the largest slew at its output and loads
proc balance_input {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
      return $term
    }
  }
  error "clock_balance: [$inst getName] has no clock input"
}

# Read the arrivals before the slews, on timing updated after the swaps. In the
# flow's session, once the slews at the register clock pins had been read after
# a swap, the timer returned the arrivals from before it, so every size of a
# leaf measured the same.
proc balance_measure {inst} {
  set sum 0.0
  set latest -1e9
  set sinks [dict get $::balance_below $inst]
  foreach term $sinks {
    set arrival [balance_arrival $term]
    set sum [expr {$sum + $arrival}]
    set latest [expr {max($latest, $arrival)}]
  }
  set input [balance_arrival [balance_input $inst]]
  set slew [balance_slew [balance_output $inst]]
  set sink_slew 0.0
  foreach term [balance_loads $inst] {
    set load_slew [balance_slew $term]
    set slew [expr {max($slew, $load_slew)}]
    if {[clock_is_sink $term]} {
      set sink_slew [expr {max($sink_slew, $load_slew)}]
    }
  }
  return [list [expr {$sum / [llength $sinks] - $input}] [expr {$latest - $input}] $slew $sink_slew]
}

# Swap a cell's master, and stop where the timer does not hold the new cell
# Every measurement after swaps follows a new estimate and a full delay update.
proc balance_swap {inst size} {
  if {![$inst swapMaster [[ord::get_db] findMaster $size]]} {
    error "clock_balance: [$inst getName] does not take $size"
  }
  set timer_cell [get_property [get_cells [$inst getName]] ref_name]
  if {$timer_cell ne $size} {
    error "clock_balance: the timer sees [$inst getName] as $timer_cell, not $size"
  }
}

proc balance_update {} {
  estimate_parasitics -placement
  sta::delays_invalid
  sta::find_timing_cmd 0
}

# Collect the levels of each group of trees
# The core trees start at the root net, the host tree at the host mux output.
set balance_groups {}
foreach top $::clock_tops {
  set level {}
  foreach term [[$block findNet $top] getITerms] {
    if {![$term isOutputSignal]} {
      lappend level [$term getInst]
    }
  }
  set levels {}
  while {[llength $level]} {
    lappend levels $level
    set next {}
    foreach inst $level {
      foreach term [balance_loads $inst] {
        if {![clock_is_sink $term]} {
          lappend next [$term getInst]
        }
      }
    }
    set level $next
  }
  lappend balance_groups $top $levels
}
set ::balance_below {}
foreach {top levels} $balance_groups {
  foreach level $levels {
    foreach inst $level {
      dict set ::balance_below $inst [balance_sinks $inst]
    }
  }
}

# Find the latest sink of each group as built
# Root and branch buffers are built as clkbuf_16, the fastest size, so that sink
# stays the bound for every level.
set bounds {}
foreach {top levels} $balance_groups {
  set latest -1e9
  foreach inst [lindex $levels 0] {
    foreach term [dict get $::balance_below $inst] {
      set latest [expr {max($latest, [balance_arrival $term])}]
    }
  }
  dict set bounds $top $latest
  puts [format "clock_balance: %s latest sink as built %.3f ns" $top $latest]
}

# Slow each level toward the latest sink of its group
# A swapped cell loses its net's placement parasitics, so each cell is tried on
# the whole level at once and measured after a new estimate. The cells of one
# level hardly load each other. The core and host trees are sized together,
# each toward its own bound.
set resized 0
set depth 0
while 1 {
  set level {}
  foreach {top levels} $balance_groups {
    foreach inst [lindex $levels $depth] {
      lappend level $inst $top
    }
  }
  if {![llength $level]} {
    break
  }

  # Measure every cell at every size that it may take
  # Each size is judged by the delays from the cell's input to its sinks, which
  # the other cells' sizes hardly change, added to the input's arrival now.
  set options {}
  set family {}
  set inputs {}
  foreach {inst top} $level {
    set master [[$inst getMaster] getName]
    set arrival [balance_arrival [balance_input $inst]]
    dict set inputs $inst $arrival
    lassign [balance_measure $inst] mean latest
    dict set options $inst $master [list [expr {$arrival + $mean}] [expr {$arrival + $latest}]]
    if {[lsearch -exact $balance_buffers $master] >= 0} {
      dict set family $inst $master
    }
  }
  set before [dict create]
  foreach {inst top} $level {
    dict set before $inst [dict get $options $inst [[$inst getMaster] getName]]
  }
  if {[dict size $family]} {
    foreach size $balance_buffers {
      dict for {inst master} $family {
        balance_swap $inst $size
      }
      balance_update
      dict for {inst master} $family {
        lassign [balance_measure $inst] mean latest slew sink_slew
        if {$slew <= $slew_limit} {
          set input [dict get $inputs $inst]
          dict set options $inst $size [list [expr {$input + $mean}] [expr {$input + $latest}] [expr {$sink_slew <= $sink_slew_limit}]]
        }
      }
    }
    dict for {inst master} $family {
      balance_swap $inst $master
    }
  }

  # Stop where the sizes of a cell all measured the same, which means the timer
  # did not follow the swaps
  set unchanged 0
  dict for {inst sizes} $options {
    set means [lmap entry [dict values $sizes] {lindex $entry 0}]
    if {[llength $means] > 1 && [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means] < 1e-6} {
      incr unchanged
    }
  }
  if {$unchanged} {
    error "clock_balance: level $depth, $unchanged cells measured the same at every size"
  }

  # Take for each cell the size with the latest mean whose latest sink stays
  # within the bound, or the size with the earliest latest sink where none does
  foreach {top levels} $balance_groups {
    set bound [dict get $bounds $top]
    set after {}
    set latest_after -1e9
    set count 0
    foreach {inst inst_top} $level {
      if {$inst_top ne $top} {
        continue
      }
      set master [[$inst getMaster] getName]
      set sizes [dict get $options $inst]
      set best ""
      set earliest $master
      dict for {size entry} $sizes {
        lassign $entry mean latest sink_clean
        if {$size ne $master && $sink_clean ne "" && !$sink_clean} {
          continue
        }
        if {$latest <= $bound && ($best eq "" || $mean > [lindex [dict get $sizes $best] 0])} {
          set best $size
        }
        if {$latest < [lindex [dict get $sizes $earliest] 1]} {
          set earliest $size
        }
      }
      if {$best eq ""} {
        set best $earliest
      }
      if {$best ne $master} {
        balance_swap $inst $best
        incr resized
      }
      lappend after [lindex [dict get $sizes $best] 0]
      set latest_after [expr {max($latest_after, [lindex [dict get $sizes $best] 1])}]
      incr count
    }
    if {!$count} {
      continue
    }
    set first [lmap {inst inst_top} $level {expr {$inst_top eq $top ? [lindex [dict get $before $inst] 0] : [continue]}}]
    puts [format "clock_balance: %s level %d, %d cells: mean arrivals below %.3f to %.3f ns before, %.3f to %.3f ns after, latest sink %.3f ns, bound %.3f ns" \
      $top $depth $count [tcl::mathfunc::min {*}$first] [tcl::mathfunc::max {*}$first] \
      [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $latest_after $bound]
  }
  balance_update
  incr depth
}
puts "clock_balance: resized $resized cells"

# Delay the clock of each falling-edge sink
# The sizes above are chosen on rising arrivals. The three falling-edge reset
# copies take the fall, which the tree's cells pass sooner: in run rel19 a
# copy's fall came 0.2 to 0.35 ns before its neighbours' rise, which set the
# core skew and cut the half cycle of the paths into it. Each copy gets a clock
# delay cell of its own, the size whose fall arrival lies nearest the mean rise
# arrival of the other sinks on its leaf without passing it by over 50 ps.
set fall_cells {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
}
proc balance_fall {term} {
  set arrival [get_property [balance_pin $term] arrival_max_fall]
  if {![string is double -strict $arrival]} {
    error "clock_balance: no falling clock arrival at [get_full_name [balance_pin $term]]"
  }
  return $arrival
}
set fall_root [get_pins u_clocks.u_test_mux.u_nand_out/Y]
set fall_count 0
foreach inst [$block getInsts] {
  set term [$inst findITerm CLK_N]
  if {$term eq "NULL" || ![[$inst getMaster] isSequential] || [$term getNet] eq "NULL"} {
    continue
  }
  set leaf_net [$term getNet]
  set sum 0.0
  set count 0
  foreach other [$leaf_net getITerms] {
    if {$other ne $term && [$other isInputSignal] && [clock_is_sink $other] && [[$other getMTerm] getName] ne "CLK_N"} {
      set sum [expr {$sum + [balance_arrival $other]}]
      incr count
    }
  }
  if {!$count} {
    error "clock_balance: the leaf [$leaf_net getName] of [$inst getName] has no rising-edge sink to match"
  }
  # Both counted from the clk_core root, so that the half period and the
  # edges' difference above the root, which the clock edge check bounds, drop out
  set target [expr {$sum / $count - [get_property $fall_root arrival_max_rise]}]
  set before [expr {[balance_fall $term] - [get_property $fall_root arrival_max_fall]}]
  if {$before >= $target - 0.05} {
    puts [format "clock_balance: %s falls %.3f ns after the root, leaf mean rise %.3f ns after it, left as it is" [$inst getName] $before $target]
    continue
  }
  lassign [$inst getLocation] x y
  set name fall_delay_$fall_count
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $fall_cells 0]] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  $term disconnect
  $term connect $net
  [$cell findITerm X] connect $net
  [$cell findITerm A] connect $leaf_net
  set best ""
  set best_miss 0
  foreach size $fall_cells {
    balance_swap $cell $size
    balance_update
    set fall [expr {[balance_fall $term] - [get_property $fall_root arrival_max_fall]}]
    set miss [expr {abs($target - $fall)}]
    if {$fall <= $target + 0.05 && ($best eq "" || $miss < $best_miss)} {
      set best $size
      set best_miss $miss
    }
  }
  if {$best eq ""} {
    error "clock_balance: every delay cell makes [$inst getName] fall over 50 ps after its leaf's mean rise"
  }
  balance_swap $cell $best
  balance_update
  puts [format "clock_balance: %s falls %.3f ns after the root, %.3f ns with %s, leaf mean rise %.3f ns after it" \
    [$inst getName] $before [expr {[balance_fall $term] - [get_property $fall_root arrival_max_fall]}] \
    [string map {sky130_fd_sc_hd__ ""} $best] $target]
  incr fall_count
}
global_connect
puts "clock_balance: $fall_count falling-edge sinks delayed"
