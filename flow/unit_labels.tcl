# Unit labels

# Name a cell's unit from a hierarchical name
proc unit_of_name {name} {
  # The report FIFO's reset synchronizers belong to the host logic that they
  # reset, so that the gates that the vote gives their label join it at the
  # east end: labelled with the clock unit, the OR of the write side's ready
  # copy with scan_mode went to the west end, and the ready flag crossed the
  # die to it and back (run rel23 after the clock tree)
  if {[regexp {^\\?u_clocks[.]u_rst_(wr|rd)[.]} $name]} {
    return u_host
  }
  if {[regexp {^\\?(u_[a-z]+(_[a-z]+)?)[.]} $name -> unit]} {
    return $unit
  }
  return ""
}

# The names of the labelled cells that an unnamed cell's outputs reach
# through unnamed cells, up to depth steps; "" stands for a port, a macro, a
# net of over 30 pins or an unnamed cell beyond the depth
proc sink_names {inst labels depth} {
  set names {}
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getITermCount] > 30 || [$net getBTermCount] > 0} {
      return [list ""]
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        continue
      }
      set load [$other getInst]
      set name [$load getName]
      if {[[$load getMaster] isBlock]} {
        return [list ""]
      } elseif {[dict exists $labels $name]} {
        lappend names $name
      } elseif {$depth > 1} {
        set found [sink_names $load $labels [expr {$depth - 1}]]
        if {"" in $found} {
          return [list ""]
        }
        lappend names {*}$found
      } else {
        return [list ""]
      }
    }
  }
  return $names
}

# Label each cell by its own name or its output net, then by the most common
# label of its neighbours on nets of up to 30 pins, which reaches the cells that
# synthesis left without a hierarchical name
proc unit_labels {block} {
  set labels [dict create]
  set open {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set unit [unit_of_name [$inst getName]]
    if {$unit eq ""} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          set unit [unit_of_name [[$term getNet] getName]]
          break
        }
      }
    }
    if {$unit ne ""} {
      dict set labels [$inst getName] $unit
    } else {
      lappend open $inst
    }
  }
  # Give the report label to each unnamed cell whose outputs reach, through
  # unnamed cells, only the registers of the report unit's read-back queue:
  # it is the queue's input multiplexer. By the neighbours' vote its gates
  # took the ingest unit's label from the register data that they select, and
  # the select, decided in the report unit, crossed the die to them and back
  # in one cycle (run rel23 at global route: -0.615 ns at u_report.g_entry)
  set still {}
  foreach inst $open {
    set sinks [sink_names $inst $labels 2]
    if {[llength $sinks] > 0 && [llength [lsearch -all -inline -not -regexp $sinks {^u_report[.]g_entry(\\)?\[}]] == 0} {
      dict set labels [$inst getName] u_report
    } else {
      lappend still $inst
    }
  }
  puts "unit_labels: [expr {[llength $open] - [llength $still]}] unnamed cells take the report label from the read-back queue"
  set open $still
  set neighbours [dict create]
  foreach inst $open {
    set names {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 30} {
        continue
      }
      foreach other [$net getITerms] {
        lappend names [[$other getInst] getName]
      }
    }
    dict set neighbours [$inst getName] $names
  }
  for {set round 0} {$round < 30 && [dict size $neighbours] > 0} {incr round} {
    set found [dict create]
    dict for {name names} $neighbours {
      set votes [dict create]
      foreach other $names {
        if {[dict exists $labels $other]} {
          dict incr votes [dict get $labels $other]
        }
      }
      if {[dict size $votes] > 0} {
        dict set found $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      }
    }
    if {[dict size $found] == 0} {
      break
    }
    dict for {name unit} $found {
      dict set labels $name $unit
      dict unset neighbours $name
    }
  }
  return $labels
}
