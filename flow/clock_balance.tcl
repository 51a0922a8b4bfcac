# Clock tree balance

# The tree has the same number of cells on the way to every sink, but their loads
# differ by about a factor of two. Size the buffers of each level, from the root
# down, so that the mean arrival at the sinks below each cell comes as near to one
# time as the sizes allow within the slew limit. No cell is added. Gates and the
# host mux keep their cells, and light buffer leaves may take the kit's clock
# delay buffers. The arrivals are read late at the slow corner.
source flow/clock_groups.tcl
set block [ord::get_db_block]
set balance_upper {
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
set balance_leaf_buffers {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2
}
set slew_limit 0.6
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

# Mean delay from a cell's clock input to the sinks below it, and the largest
# slew at its output and loads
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
  set sinks [dict get $::balance_below $inst]
  foreach term $sinks {
    set sum [expr {$sum + [balance_arrival $term]}]
  }
  set below [expr {$sum / [llength $sinks] - [balance_arrival [balance_input $inst]]}]
  set slew [balance_slew [balance_output $inst]]
  foreach term [balance_loads $inst] {
    set slew [expr {max($slew, [balance_slew $term])}]
  }
  return [list $below $slew]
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

# Size each level toward one mean arrival at the sinks below its cells
# A swapped cell loses its net's placement parasitics, so each cell is tried on
# the whole level at once and measured after a new estimate. The cells of one
# level hardly load each other. The core and host trees are sized together,
# each toward its own arrival.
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
  # Each size is judged by the delay from the cell's input to its sinks, which
  # the other cells' sizes hardly change, added to the input's arrival now.
  set options {}
  set family {}
  set candidates {}
  set inputs {}
  foreach {inst top} $level {
    set master [[$inst getMaster] getName]
    set arrival [balance_arrival [balance_input $inst]]
    dict set inputs $inst $arrival
    dict set options $inst $master [expr {$arrival + [lindex [balance_measure $inst] 0]}]
    set leaf [clock_is_sink [lindex [balance_loads $inst] 0]]
    foreach sizes [list $balance_upper $balance_leaf_buffers] allowed [list [expr {!$leaf}] $leaf] {
      if {$allowed && [lsearch -exact $sizes $master] >= 0} {
        dict set family $inst [list $master $sizes]
        set candidates [lsort -unique [concat $candidates $sizes]]
      }
    }
  }
  set before [dict create]
  foreach {inst top} $level {
    dict set before $inst [dict get $options $inst [[$inst getMaster] getName]]
  }
  foreach size $candidates {
    set tried {}
    dict for {inst entry} $family {
      if {[lsearch -exact [lindex $entry 1] $size] >= 0} {
        balance_swap $inst $size
        lappend tried $inst
      }
    }
    balance_update
    foreach inst $tried {
      lassign [balance_measure $inst] below slew
      if {$slew <= $slew_limit} {
        dict set options $inst $size [expr {[dict get $inputs $inst] + $below}]
      }
    }
  }
  dict for {inst entry} $family {
    balance_swap $inst [lindex $entry 0]
  }

  # Stop where the sizes of a cell all measured the same, which means the timer
  # did not follow the swaps
  set unchanged 0
  dict for {inst sizes} $options {
    set means [dict values $sizes]
    if {[llength $means] > 1 && [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means] < 1e-6} {
      incr unchanged
    }
  }
  if {$unchanged} {
    error "clock_balance: level $depth, $unchanged cells measured the same at every size"
  }

  # Take the arrival that the worst cell misses least, on a 5 ps grid, and
  # the size that comes nearest to it
  foreach {top levels} $balance_groups {
    set low 1e9
    set high -1e9
    foreach {inst inst_top} $level {
      if {$inst_top eq $top} {
        set means [dict values [dict get $options $inst]]
        set low [expr {min($low, [tcl::mathfunc::min {*}$means])}]
        set high [expr {max($high, [tcl::mathfunc::max {*}$means])}]
      }
    }
    if {$low > $high} {
      continue
    }
    set target $low
    set target_miss 1e9
    for {set candidate $low} {$candidate <= $high + 0.001} {set candidate [expr {$candidate + 0.005}]} {
      set miss 0.0
      foreach {inst inst_top} $level {
        if {$inst_top eq $top} {
          set miss [expr {max($miss, [tcl::mathfunc::min {*}[lmap mean [dict values [dict get $options $inst]] {expr {abs($mean - $candidate)}}]])}]
        }
      }
      if {$miss < $target_miss} {
        set target $candidate
        set target_miss $miss
      }
    }
    set after {}
    set outliers {}
    foreach {inst inst_top} $level {
      if {$inst_top ne $top} {
        continue
      }
      set sizes [dict get $options $inst]
      set best ""
      dict for {size mean} $sizes {
        if {$best eq "" || abs($mean - $target) < abs([dict get $sizes $best] - $target)} {
          set best $size
        }
      }
      if {$best ne [[$inst getMaster] getName]} {
        balance_swap $inst $best
        incr resized
      }
      lappend after [dict get $sizes $best]
      if {abs([dict get $sizes $best] - $target) > 0.05} {
        lappend outliers [format "%s %s %.3f (%s)" [$inst getName] [string map {sky130_fd_sc_hd__ ""} $best] [dict get $sizes $best] [string map {sky130_fd_sc_hd__ ""} [dict map {k v} $sizes {format %.3f $v}]]]
      }
    }
    set first [lmap {inst inst_top} $level {expr {$inst_top eq $top ? [dict get $before $inst] : [continue]}}]
    puts [format "clock_balance: %s level %d, %d cells: sinks below see %.3f to %.3f ns before, %.3f to %.3f ns after, target %.3f ns" \
      $top $depth [llength $after] [tcl::mathfunc::min {*}$first] [tcl::mathfunc::max {*}$first] \
      [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $target]
    foreach line [lrange $outliers 0 9] {
      puts "clock_balance:   more than 50 ps off: $line"
    }
    if {[llength $outliers] > 10} {
      puts "clock_balance:   and [expr {[llength $outliers] - 10}] more"
    }
  }
  balance_update
  incr depth
}
puts "clock_balance: resized $resized cells"
