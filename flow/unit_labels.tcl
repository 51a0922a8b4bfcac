# Unit labels

# Name a cell's unit from a hierarchical name
proc unit_of_name {name} {
  if {[regexp {^\\?(u_[a-z]+(_[a-z]+)?)[.]} $name -> unit]} {
    return $unit
  }
  return ""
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
