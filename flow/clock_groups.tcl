# Clock tree grouping and tracing

# Wire per um and input pin loads of the tree cells, in pF
# The wire figure is the platform's met3 estimate, the layer that placement
# parasitics give every clock net.
set ::clock_wire_cap 0.000215
set ::clock_input_cap {
  sky130_fd_sc_hd__clkbuf_2 0.0022 sky130_fd_sc_hd__clkbuf_4 0.0021
  sky130_fd_sc_hd__clkbuf_8 0.0039 sky130_fd_sc_hd__clkbuf_16 0.0075
  sky130_fd_sc_hd__sdlclkp_4 0.0040
}

# Clock gate: a cell with CLK, GATE and GCLK pins
proc clock_is_gate {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GATE] ne "NULL"
    && [$master findMTerm GCLK] ne "NULL"}]
}

# Register or macro clock pin
proc clock_is_sink {term} {
  set master [[$term getInst] getMaster]
  return [expr {[$master isBlock] || ([$master isSequential] && ![clock_is_gate [$term getInst]])}]
}

# Position of a pin in um
proc clock_pin_xy {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    lassign [[$term getInst] getLocation] x y
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Estimated length in um of a net that joins the points {x y}
# A Steiner tree over n points spread on a w x h box is about 0.75 sqrt(n w h)
# long, and never shorter than the box's half perimeter.
proc clock_wire_length {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {max($width + $height, 0.75 * sqrt([llength $points] * $width * $height))}]
}

# Items are lists {name x y load}. Return the estimated load of a net that joins
# them, in pF, with its driver at the given point or at their centroid.
proc clock_centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

proc clock_net_load {items {driver {}}} {
  set points {}
  set pins 0.0
  foreach item $items {
    lappend points [lrange $item 1 2]
    set pins [expr {$pins + [lindex $item 3]}]
  }
  if {[llength $driver]} {
    lappend points $driver
  }
  return [expr {[clock_wire_length $points] * $::clock_wire_cap + $pins}]
}

# Split items into a given number of groups of about equal load
# Each cut goes across the longer side, where the loads of the two sides per
# group that each will hold are nearest equal. The estimate jumps where a distant
# item joins a side, so both cuts beside the crossing are compared.
proc clock_partition {items count driver} {
  set groups {}
  set stack [list [list $items $count]]
  while {[llength $stack]} {
    set stack [lassign $stack entry]
    lassign $entry group parts
    if {$parts <= 1 || [llength $group] == 1} {
      lappend groups $group
      continue
    }
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $group]
    set first [expr {$parts / 2}]
    set second [expr {$parts - $first}]
    set low 1
    set high [expr {[llength $sorted] - 1}]
    while {$low < $high} {
      set middle [expr {($low + $high) / 2}]
      set left [clock_net_load [lrange $sorted 0 [expr {$middle - 1}]] $driver]
      set right [clock_net_load [lrange $sorted $middle end] $driver]
      if {$left / $first < $right / $second} {
        set low [expr {$middle + 1}]
      } else {
        set high $middle
      }
    }
    if {$low > 1} {
      set heavier {}
      foreach cut [list [expr {$low - 1}] $low] {
        lappend heavier [expr {max([clock_net_load [lrange $sorted 0 [expr {$cut - 1}]] $driver] / $first,
          [clock_net_load [lrange $sorted $cut end] $driver] / $second)}]
      }
      if {[lindex $heavier 0] < [lindex $heavier 1]} {
        incr low -1
      }
    }
    lappend stack [list [lrange $sorted 0 [expr {$low - 1}]] $first] [list [lrange $sorted $low end] $second]
  }
  return $groups
}

# Split items into the fewest groups of equal load whose mean load stays within
# the target and whose wires stay within the span
proc clock_split {items target_load max_span {driver {}}} {
  set points [lmap item $items {lrange $item 1 2}]
  set count [expr {max(1, round([clock_net_load $items $driver] / $target_load),
    int(ceil([clock_wire_length $points] / $max_span)))}]
  while 1 {
    set count [expr {min($count, [llength $items])}]
    set groups [clock_partition $items $count $driver]
    set total 0.0
    set wide 0
    foreach group $groups {
      set total [expr {$total + [clock_net_load $group $driver]}]
      if {[clock_wire_length [lmap item $group {lrange $item 1 2}]] > $max_span} {
        incr wide
      }
    }
    if {($total / $count <= $target_load && !$wide) || $count == [llength $items]} {
      return $groups
    }
    incr count
  }
}

# Split items around a driver into a given number of sectors of about equal
# load, each a run of items in the order of their angle about the driver
# The runs start after the widest angular gap, and the smallest load limit that
# yields no more than the given number of runs is found by bisection.
proc clock_sectors {items count driver} {
  lassign $driver driver_x driver_y
  set ordered [lsort -real -index 4 [lmap item $items {
    list {*}[lrange $item 0 3] [expr {atan2([lindex $item 2] - $driver_y, [lindex $item 1] - $driver_x)}]
  }]]
  set widest -1.0
  set start 0
  for {set k 0} {$k < [llength $ordered]} {incr k} {
    set next [expr {($k + 1) % [llength $ordered]}]
    set gap [expr {[lindex $ordered $next 4] - [lindex $ordered $k 4]}]
    if {$gap <= 0} {
      set gap [expr {$gap + 2 * acos(-1)}]
    }
    if {$gap > $widest} {
      set widest $gap
      set start $next
    }
  }
  set ordered [lmap item [concat [lrange $ordered $start end] [lrange $ordered 0 [expr {$start - 1}]]] {lrange $item 0 3}]
  set low 0.0
  set high [clock_net_load $ordered $driver]
  foreach item $ordered {
    set high [expr {$high + [clock_net_load [list $item] $driver]}]
  }
  set best [list $ordered]
  for {set round 0} {$round < 30} {incr round} {
    set limit [expr {($low + $high) / 2}]
    set runs {}
    set run {}
    foreach item $ordered {
      if {[llength $run] && [clock_net_load [concat $run [list $item]] $driver] > $limit} {
        lappend runs $run
        set run {}
      }
      lappend run $item
    }
    lappend runs $run
    if {[llength $runs] <= $count} {
      set best $runs
      set high $limit
    } else {
      set low $limit
    }
  }
  return $best
}

# Create a clock cell at a point in um, left for legalization
proc clock_cell {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock tree: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set dbu [$block getDefUnits]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "clock tree: net $name exists"
  }
  $net setSigType CLOCK
  return $net
}

# Gating of every sink below a net: a dictionary from sink pin name to the list
# of gates on its way, each named by its enable and test-enable nets
proc clock_gating {net {gates {}}} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[clock_is_sink $term]} {
      dict set found "[$inst getName]/[[$term getMTerm] getName]" $gates
    } elseif {[clock_is_gate $inst]} {
      set gate [list [[[$inst findITerm GATE] getNet] getName] [[[$inst findITerm SCE] getNet] getName]]
      set found [dict merge $found [clock_gating [[$inst findITerm GCLK] getNet] [concat $gates [list $gate]]]]
    } else {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [dict merge $found [clock_gating [$out getNet] $gates]]
        }
      }
    }
  }
  return $found
}

# Cells from a net down to every sink: a dictionary from sink pin name to the
# list of cell masters on its way
proc clock_levels {net {cells {}}} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[clock_is_sink $term]} {
      dict set found "[$inst getName]/[[$term getMTerm] getName]" $cells
      continue
    }
    set master [[$inst getMaster] getName]
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [dict merge $found [clock_levels [$out getNet] [concat $cells [list $master]]]]
      }
    }
  }
  return $found
}
