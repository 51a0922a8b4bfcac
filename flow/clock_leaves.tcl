# Local buffers for spread clock leaves

# The global router routes a clock net on met3 and met4 only while it drives no
# register. The tree builder leaves some registers on wide nets of its last
# levels, and those nets were then routed on met1 and met2, up to 2.5 mm long,
# which gave the registers behind them 1 ns of extra latency and a clock slew of
# 1.3 ns at tt (run record "Clock leaves"). Give each group of such registers a
# buffer of its own beside them, so that the wide net drives buffers only.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set leaf_span [expr {150 * $dbu}]
set group_span [expr {80 * $dbu}]
set group_size 16

proc clock_sink {term} {
  set master [[$term getInst] getMaster]
  return [expr {[$master isBlock] || [regexp {__(s?e?df|dlx|dlr)} [$master getName]]}]
}

# Group pins greedily by location into boxes of at most group_span a side
proc group_pins {pins span size} {
  set groups {}
  foreach pin [lsort -integer -index 1 $pins] {
    lassign $pin term x y
    set placed 0
    for {set k 0} {$k < [llength $groups]} {incr k} {
      lassign [lindex $groups $k] members x0 y0 x1 y1
      set nx0 [expr {min($x0, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set nx1 [expr {max($x1, $x)}]
      set ny1 [expr {max($y1, $y)}]
      if {[llength $members] < $size && $nx1 - $nx0 <= $span && $ny1 - $ny0 <= $span} {
        lset groups $k [list [concat $members [list $term]] $nx0 $ny0 $nx1 $ny1]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [list $term] $x $y $x $y]
    }
  }
  return $groups
}

# Find the wide clock nets that drive registers
set wide {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set sinks {}
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    if {!$found} {
      lassign [[$term getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
    if {[$term isInputSignal] && [clock_sink $term]} {
      lappend sinks [list $term $x $y]
    }
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] > 0 && $span > $leaf_span} {
    lappend wide [list $net $sinks]
  }
}

# Buffer each group at its centre
set buffers 0
set moved 0
foreach entry $wide {
  lassign $entry net sinks
  foreach group [group_pins $sinks $group_span $group_size] {
    lassign $group members x0 y0 x1 y1
    set buffer [odb::dbInst_create $block $leaf_master clk_leaf_buf_$buffers]
    set leaf_net [odb::dbNet_create $block clk_leaf_$buffers]
    $leaf_net setSigType CLOCK
    $buffer setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf_net
    foreach term $members {
      $term disconnect
      $term connect $leaf_net
    }
    incr buffers
    incr moved [llength $members]
  }
}
global_connect
puts "clock_leaves: [llength $wide] wide clock nets, $buffers buffers before $moved clock pins"
