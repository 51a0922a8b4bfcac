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
# through unnamed logic cells, up to depth steps; "" stands for a port, a
# macro, a net of over 30 pins, an unnamed register or an unnamed cell beyond
# the depth. A search that passed through registers took a whole counter
# whose value only the read-back reads (trial lab4).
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
      } elseif {[[$load getMaster] isSequential]} {
        return [list ""]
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

# The logic cells whose outputs reach only the registers whose names match the
# pattern, directly or through other such cells, up to depth levels back from
# the registers. Registers, macros, nets of over 30 pins and nets with a port
# end the cone.
proc read_back_cone {block labels pattern depth} {
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      dict set members [$inst getName] 0
    }
  }
  if {![dict size $members]} {
    error "unit_labels: no register matches $pattern"
  }
  set frontier [dict keys $members]
  for {set level 1} {$level <= $depth && [llength $frontier]} {incr level} {
    set candidates [dict create]
    foreach name $frontier {
      foreach term [[$block findInst $name] getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
          continue
        }
        set driver [[$term getNet] getFirstOutput]
        if {$driver ne "NULL"} {
          dict set candidates [[$driver getInst] getName] 1
        }
      }
    }
    set frontier {}
    foreach name [dict keys $candidates] {
      if {[dict exists $members $name]} {
        continue
      }
      set inst [$block findInst $name]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        continue
      }
      set inside 1
      foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
          continue
        }
        set net [$term getNet]
        if {[$net getITermCount] > 30 || [$net getBTermCount] > 0} {
          set inside 0
          break
        }
        foreach other [$net getITerms] {
          if {![$other isOutputSignal] && ![dict exists $members [[$other getInst] getName]]} {
            set inside 0
            break
          }
        }
      }
      if {$inside} {
        dict set members $name $level
        lappend frontier $name
      }
    }
  }
  # Only the logic cells
  foreach name [dict keys $members] {
    if {[dict get $members $name] == 0} {
      dict unset members $name
    }
  }
  return $members
}

# Whether one of a cell's inputs comes from a cell labelled unit
proc input_from_unit {inst labels unit} {
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    set driver [[$term getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      set name [[$driver getInst] getName]
      if {[dict exists $labels $name] && [dict get $labels $name] eq $unit} {
        return 1
      }
    }
  }
  return 0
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

  # The unnamed cells whose outputs reach, through unnamed cells, only
  # registers of one unit, within two levels, with that unit (see the end)
  set captured [dict create]
  foreach inst $open {
    set units {}
    foreach sink [sink_names $inst $labels 2] {
      if {$sink eq "" || ![[[$block findInst $sink] getMaster] isSequential]} {
        set units {}
        break
      }
      lappend units [dict get $labels $sink]
    }
    set units [lsort -unique $units]
    if {[llength $units] == 1} {
      dict set captured [$inst getName] [lindex $units 0]
    }
  }

  # Give the ingest label to the unnamed logic cells whose outputs reach only
  # the register read-back's data register, directly or through such cells:
  # the read-back multiplexer. By the vote its AND-OR terms went to the
  # registers that they select, at both ends of the die, and the select ran
  # from the west end to the east and back twice in one cycle (run rel23:
  # -3.045 ns at u_ingest.u_regs.read_data). The counters of other units then
  # cross the die once, into the multiplexer.
  set cone [read_back_cone $block $labels {^u_ingest[.]u_regs[.]read_data(\\)?\[} 8]
  set still {}
  set silent [dict create]
  foreach inst $open {
    if {[dict exists $cone [$inst getName]]} {
      dict set labels [$inst getName] u_ingest
      dict set silent [$inst getName] 1
    } else {
      lappend still $inst
    }
  }
  puts "unit_labels: [expr {[llength $open] - [llength $still]}] unnamed cells take the ingest label from the register read-back, of [dict size $cone] logic cells in its cone"
  # These cells cast no vote below: they outvoted the host and report
  # counters' own increment logic, which shares the counters' inverters with
  # them, and took it west (trial lab7 after placement: -7.287 ns from
  # u_host.lost_count to itself)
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
        if {[dict exists $labels $other] && ![dict exists $silent $other]} {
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

  # Give the capturing unit's label to each cell whose outputs reach only that
  # unit's registers within two levels and one of whose inputs comes from a
  # cell of that unit. By the vote such a cell takes the label of the data
  # that it selects, and the unit's own signal then leaves the unit and comes
  # back in one cycle: the report FIFO word's enable term, an o41ai_4 of the
  # word multiplexer, stood at x = 819 um between the start decision and the
  # word register at x = 2,064 to 2,078 um (run rel25 at global route:
  # -0.766 ns at u_report.fifo_wr_data). Given to every cell whose outputs
  # reach one unit's registers, the label moved 714 cells between units, and
  # the global route overflowed by 3,995 tracks across the detectors (run
  # rel26).
  # The averager is left out: its logic is fenced with the west end
  # (flow/place_units.tcl), while its macros and the registers at their pins
  # stand along the top and bottom edges beside the detectors, and the cells
  # between them that the vote gives a detector's label sit beside the macros.
  # Moved to the west end, 91 such cells would cross the die.
  set returned [dict create]
  dict for {name unit} $captured {
    if {$unit eq "u_avg"} {
      continue
    }
    if {[dict get $labels $name] ne $unit && [input_from_unit [$block findInst $name] $labels $unit]} {
      dict set returned $name $unit
    }
  }
  set counts [dict create]
  dict for {name unit} $returned {
    dict incr counts "[dict get $labels $name] to $unit"
    dict set labels $name $unit
  }
  puts "unit_labels: [dict size $returned] cells between two cells of one unit take its label ($counts)"
  return $labels
}
