# Clock branch balance

# The tree builder balances each net that it builds on its own, so the three
# gated trees, the ungated tree and the macro trees inside them end far apart.
# Delay each early branch at its root with clock buffers until it ends within
# half a buffer of the latest branch.
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(TRK_FLOW_SDC)
estimate_parasitics -placement

set delay_master sky130_fd_sc_hd__clkbuf_16
set tolerance 0.1

# Return the clock sinks below a net, through buffers, inverters and clock gates
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [string match *df* $master]} {
        lappend sinks [$inst getName]/[[$term getMTerm] getName]
        continue
      }
      if {[regexp {clkbuf|clkinv|_buf_|_inv_|dlclkp|dlygate|dlymetal} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Latest and earliest rise arrival in ns over a list of sink pins
proc arrival_range {pins} {
  set late -1e9
  set early 1e9
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
      continue
    }
    set late [expr {max($late, [$path arrival] * 1e9)}]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$path ne "NULL"} {
      set early [expr {min($early, [$path arrival] * 1e9)}]
    }
  }
  return [list $late $early]
}

# Collect the branches: the nets that the tops of the gated trees drive, the
# ungated registers, and the output of every local clock gate
set block [ord::get_db_block]
set branches {}
foreach top {clk_core_free clk_avg clk_det clk_trk} {
  set net [$block findNet $top]
  if {$net eq "NULL"} {
    error "clock_balance: no net $top"
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] || ![string match *clkbuf* [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm X] getNet]
    set local_gates 0
    foreach load [$out getITerms] {
      if {[string match *dlclkp* [[[$load getInst] getMaster] getName]]} {
        incr local_gates
      }
    }
    if {$local_gates == 0} {
      lappend branches [$out getName]
    }
  }
}
set nets [list [$block findNet clk_core_free]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[$term isOutputSignal]} {
      continue
    } elseif {[string match *dlclkp* $master]} {
      lappend branches [[[$inst findITerm GCLK] getNet] getName]
    } elseif {[string match *clkbuf* $master] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}

# Measure every branch
sta::find_timing
set target -1e9
foreach branch $branches {
  set sinks [clock_sinks [$block findNet $branch]]
  lassign [arrival_range $sinks] late early
  if {$late < 0} {
    error "clock_balance: no clock arrival below $branch"
  }
  dict set branch_late $branch $late
  set target [expr {max($target, $late)}]
  puts [format "clock_balance: %-40s %5d sinks, %.3f to %.3f ns" $branch [llength $sinks] $early $late]
}
puts [format "clock_balance: latest branch ends at %.3f ns" $target]

# Delay each early branch with a run of buffers at its root
# The inserted buffer takes the branch's loads and keeps its net's name. The
# number in each run comes from the delay per buffer seen on the branch so far.
# The first buffer relieves the driver of the branch's wire and can add almost
# nothing, so the delay per buffer is taken as at least 0.15 ns.
set count 0
foreach branch $branches {
  set late [dict get $branch_late $branch]
  set step 0.2
  set rounds 0
  while {$late < $target - $tolerance && $rounds < 4} {
    set net [$block findNet $branch]
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set dbu [$block getDefUnits]
    set run [expr {max(1, int(($target - $late) / $step))}]
    for {set k 0} {$k < $run} {incr k} {
      insert_buffer -buffer_cell $delay_master -net $branch \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clk_balance_buf -net_name clk_balance
    }
    incr count $run
    estimate_parasitics -placement
    sta::find_timing
    set before $late
    lassign [arrival_range [clock_sinks [$block findNet $branch]]] late early
    if {$late < 0} {
      error "clock_balance: no clock arrival below $branch"
    }
    set step [expr {min(0.4, max(0.15, ($late - $before) / $run))}]
    incr rounds
    puts [format "clock_balance: %d buffers on %s, from %.3f to %.3f ns" $run $branch $before $late]
  }
}
global_connect
puts "clock_balance: inserted $count buffers"
