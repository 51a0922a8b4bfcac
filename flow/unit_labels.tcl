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
  # Give each unnamed cell whose outputs reach, through unnamed cells, only
  # registers of one unit, within two levels, the label of that unit: it is
  # the last logic of those registers' cycle. By the neighbours' vote such
  # cells took the label of the units whose data they select, and the
  # capturing unit's own late signals crossed the die to them and back in one
  # cycle: the read-back queue's input multiplexer (run rel23 at global route:
  # -0.615 ns at u_report.g_entry) and the report FIFO word's enable term
  # (run rel25 at global route: -0.766 ns at u_report.fifo_wr_data, through
  # an o41ai_4 at x = 819 um between a decision and a register at x = 2,064
  # to 2,078 um).
  set still {}
  set captured [dict create]
  foreach inst $open {
    set sinks [sink_names $inst $labels 2]
    set units {}
    foreach sink $sinks {
      if {$sink eq "" || ![[[$block findInst $sink] getMaster] isSequential]} {
        set units {}
        break
      }
      lappend units [dict get $labels $sink]
    }
    set units [lsort -unique $units]
    if {[llength $units] == 1} {
      dict set captured [$inst getName] [lindex $units 0]
    } else {
      lappend still $inst
    }
  }
  dict for {name unit} $captured {
    dict set labels $name $unit
  }
  set counts [dict create]
  dict for {name unit} $captured {
    dict incr counts $unit
  }
  puts "unit_labels: [dict size $captured] unnamed cells take the label of the one unit whose registers their outputs reach ($counts)"
  set open $still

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
  return $labels
}
