# Scan flop replacement

# Name the registers that stay out of the chains: the rate mux enable chains and
# every reset synchronizer, which must keep their own clocks and resets in shift.
set scan_excluded {*en_hi* *en_lo* u_clocks.u_rst_*}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  error "scan_replace: port scan_en has no net"
}

# Return the mux-D twin of a flop master, or an empty string for other cells
proc scan_twin {name} {
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} $name -> kind drive]} {
    return ""
  }
  set twin [[ord::get_db] findMaster "sky130_fd_sc_hd__s${kind}_${drive}"]
  if {$twin eq "NULL"} {
    error "scan_replace: $name has no scan twin"
  }
  return $twin
}

# Replace an instance by another master with the same connections
proc replace_instance {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set replacement [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$replacement findITerm $pin] connect $net
  }
  return $replacement
}

# Collect the rising-edge registers of both trees
set chained {}
foreach cell [all_registers -rise_clock [get_clocks {clk_core clk_host}] -cells -edge_triggered] {
  dict set chained [[sta::sta_to_db_inst $cell] getName] 1
}
set falling 0
foreach cell [all_registers -fall_clock [get_clocks {clk_core clk_host}] -cells -edge_triggered] {
  if {[scan_twin [[[sta::sta_to_db_inst $cell] getMaster] getName]] ne ""} {
    incr falling
  }
}

# Swap each for its twin and tie its scan enable to scan_en
set replaced 0
set left_out 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $chained $name]} {
    continue
  }
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set skip 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr left_out
    continue
  }
  set flop [replace_instance $inst $twin]
  [$flop findITerm SCE] connect $scan_en_net
  incr replaced
}
puts "scan_replace: $replaced flops replaced, $left_out left out by name, $falling on a falling edge left out"
