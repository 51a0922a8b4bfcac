# Scan chain stitching by location

# Chains 0 to 6 take the clk_core registers in seven bands from south to north,
# chain 7 the host registers. Each chain snakes east and back west through strips
# of its band, so that both of its ends lie near the scan ports on the west edge.
set core_chains 7
set strip_height 40.0

# A chain must not end on a synchronizer's first stage, whose output may feed
# nothing but the second stage.
set sync_first_stage {*.stage1*}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Collect the replaced flops of each tree
set host_cells {}
foreach cell [all_registers -rise_clock [get_clocks clk_host] -cells -edge_triggered] {
  dict set host_cells [[sta::sta_to_db_inst $cell] getName] 1
}
set core_flops {}
set host_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set entry [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {[dict exists $host_cells [$inst getName]]} {
    if {![string match u_host.* [$inst getName]]} {
      error "scan_stitch: host-clocked flop [$inst getName] lies outside trk_host"
    }
    lappend host_flops $entry
  } else {
    lappend core_flops $entry
  }
}

# Order a band's flops in strips, east on even strips and west on odd ones
proc snake {flops strip_height} {
  set ys [lmap entry $flops {lindex $entry 2}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set strips [expr {max(2, 2 * round(($y1 - $y0) / $strip_height / 2.0))}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members {}
    foreach entry $flops {
      set index [expr {min($strips - 1, int(($strips * ([lindex $entry 2] - $y0)) / max($y1 - $y0, 1.0)))}]
      if {$index == $strip} {
        lappend members $entry
      }
    }
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lmap entry [lsort -real -index 1 $direction $members] {lindex $entry 0}]
  }
  return $order
}

# Move a synchronizer first stage away from the end of a chain
proc safe_end {chain pattern} {
  for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
    if {![string match $pattern [[lindex $chain $last] getName]]} {
      break
    }
  }
  set tail [lindex $chain $last]
  return [concat [lreplace $chain $last $last] [list $tail]]
}

# Return the net on a pin, creating one where the pin is open
proc pin_net {iterm name} {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$iterm getNet]
}

# Return whether an instance is a plain buffer
proc is_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]
}

# Return the net that an input port's buffers drive
proc input_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![is_buffer $inst]} {
      break
    }
    set net [[$inst findITerm X] getNet]
  }
  return $net
}

# Return the pin, a buffer input or the port itself, where an output port's
# buffer chain starts
proc output_start {name} {
  set start [[ord::get_db_block] findBTerm $name]
  set net [$start getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return $start
    }
    set start [$driver findITerm A]
    set net [$start getNet]
  }
}

# Connect one chain from its scan_in port to its scan_out port
proc stitch {index chain} {
  set block [ord::get_db_block]
  [[lindex $chain 0] findITerm SCD] connect [input_net "scan_in\[$index\]"]
  for {set k 1} {$k < [llength $chain]} {incr k} {
    set previous [lindex $chain [expr {$k - 1}]]
    set net [pin_net [$previous findITerm Q] "scan_chain${index}_$k"]
    [[lindex $chain $k] findITerm SCD] connect $net
  }

  # Take the scan_out buffers off their tie cell and drive them from the last flop
  set start [output_start "scan_out\[$index\]"]
  set tie_net [$start getNet]
  $start disconnect
  $start connect [pin_net [[lindex $chain end] findITerm Q] "scan_chain${index}_out"]
  if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match sky130_fd_sc_hd__conb_* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }
}

# Split the core flops into bands of equal count from south to north
set core_flops [lsort -real -index 2 $core_flops]
set total [llength $core_flops]
if {$total < $core_chains || [llength $host_flops] == 0} {
  error "scan_stitch: found $total core and [llength $host_flops] host scan flops"
}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set index 0} {$index < $core_chains} {incr index} {
  set first [expr {($index * $total) / $core_chains}]
  set last [expr {(($index + 1) * $total) / $core_chains - 1}]
  set chain [safe_end [snake [lrange $core_flops $first $last] $strip_height] $sync_first_stage]
  stitch $index $chain
  puts $report "chain $index [llength $chain] [lmap inst $chain {$inst getName}]"
  puts "scan_stitch: chain $index holds [llength $chain] clk_core flops"
}
set chain [safe_end [snake $host_flops $strip_height] $sync_first_stage]
stitch 7 $chain
puts $report "chain 7 [llength $chain] [lmap inst $chain {$inst getName}]"
puts "scan_stitch: chain 7 holds [llength $chain] host flops"
close $report
