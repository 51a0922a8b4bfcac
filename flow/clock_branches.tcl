# Clock tree branches

# Two levels of clkbuf_16 join each tree's root cell to its leaves. Branch
# buffers sit at the centroid of a region of leaves. Below a root gate or the
# host mux, which are weak, root buffers sit beside the root cell, and each drives
# the long met3 and met4 wire to the branch buffers of one sector. The ungated
# root buffer is a clkbuf_16, so it and two copies of it drive the long wires
# themselves, to root buffers at the centroids of six equal sectors. That tree
# holds most of the local gates, whose delay the balance cannot change, and equal
# sectors keep their arrivals together. Every sink is then exactly four cells
# below the root net: the root cell, a root buffer, a branch buffer and a leaf.
set block [ord::get_db_block]

# Branch and root buffer targets: estimated net load in pF and wire length in um
set branch_buffer sky130_fd_sc_hd__clkbuf_16
set branch_load 0.16
set branch_span 800.0
set root_offset 12.0

# Each root buffer loads a root gate with 7.5 fF. A gate drives four to ten, as
# many as its sectors need to stay within the load, each sector a run of equal
# load around the gate. A gate that needs more than six gets copies of itself
# on the root net, each driving a run of neighbouring sectors.
set root_load 0.28
set min_root_buffers 4
set max_root_buffers 10
set gate_root_buffers 6
set gate_offset 6.0
set spread_sectors 6

# Split items {name x y load} into at most a given number of groups, each driven
# from one point, so that the heaviest estimated net is lightest: a list of that
# load and the groups, searched over every split
proc clock_lightest_split {items count driver} {
  if {![llength $items]} {
    return [list 0.0 {}]
  }
  if {$count == 1} {
    return [list [clock_net_load $items $driver] [list $items]]
  }

  # Take each group that holds the first item, and split the rest
  set rest [lassign $items first]
  set best {}
  for {set mask 0} {$mask < (1 << [llength $rest])} {incr mask} {
    set group [list $first]
    set others {}
    for {set k 0} {$k < [llength $rest]} {incr k} {
      if {$mask & (1 << $k)} {
        lappend group [lindex $rest $k]
      } else {
        lappend others [lindex $rest $k]
      }
    }
    lassign [clock_lightest_split $others [expr {$count - 1}] $driver] heaviest groups
    set heaviest [expr {max($heaviest, [clock_net_load $group $driver])}]
    if {![llength $best] || $heaviest < [lindex $best 0]} {
      set best [list $heaviest [concat [list $group] $groups]]
    }
  }
  return $best
}

foreach tree $::clock_trees {
  lassign $tree name net_name
  set net [$block findNet $net_name]
  lassign [clock_pin_xy [$net getFirstOutput]] root_x root_y

  # Group the leaves into regions, each with a branch buffer at its centroid
  set branches {}
  set regions [clock_split [dict get $::clock_leaves $name] $branch_load $branch_span]
  set count 0
  foreach region $regions {
    lassign [clock_centroid $region] x y
    set buffer [clock_cell clk_branch_${name}_$count $branch_buffer $x $y]
    set branch_net [clock_new_net ${net_name}_branch_$count]
    [$buffer findITerm X] connect $branch_net
    foreach leaf $region {
      set inst [$block findInst [lindex $leaf 0]]
      set input [expr {[clock_is_gate $inst] ? "CLK" : "A"}]
      [$inst findITerm $input] connect $branch_net
    }
    lappend branches [list [$buffer getName] $x $y [dict get $::clock_input_cap $branch_buffer]]
    incr count
  }

  # Group the regions into sectors, each with a root buffer beside the root cell
  # The sector's load counts the wire from the root cell, so distant sectors
  # take fewer regions.
  set driver [[$net getFirstOutput] getInst]
  set spread [string match *clkbuf_16 [[$driver getMaster] getName]]
  if {!$spread} {
    set wanted [expr {min($min_root_buffers, [llength $branches])}]
    while 1 {
      set sectors [clock_sectors $branches $wanted [list $root_x $root_y]]
      set heaviest [tcl::mathfunc::max {*}[lmap sector $sectors {clock_net_load $sector [list $root_x $root_y]}]]
      if {$heaviest <= $root_load || $wanted >= min($max_root_buffers, [llength $branches])} {
        break
      }
      incr wanted
    }

    # Give each run of sectors beyond the first its own copy of the root gate,
    # with the original's clock, enable and test enable, placed toward the run
    set cells 1
    if {[clock_is_gate $driver]} {
      set cells [expr {int(ceil([llength $sectors] / double($gate_root_buffers)))}]
    }
    set sector_nets {}
    set sector_points {}
    set first 0
    for {set k 0} {$k < $cells} {incr k} {
      set last [expr {round(($k + 1) * [llength $sectors] / double($cells)) - 1}]
      set run [lrange $sectors $first $last]
      set cell_net $net
      set cell_x $root_x
      set cell_y $root_y
      if {$k > 0} {
        lassign [clock_centroid [concat {*}$run]] x y
        set distance [expr {max(1.0, hypot($x - $root_x, $y - $root_y))}]
        set cell_x [expr {$root_x + $gate_offset * ($x - $root_x) / $distance}]
        set cell_y [expr {$root_y + $gate_offset * ($y - $root_y) / $distance}]
        set copy [clock_cell "[$driver getName]_$k" [[$driver getMaster] getName] $cell_x $cell_y]
        foreach pin {CLK GATE SCE} {
          [$copy findITerm $pin] connect [[$driver findITerm $pin] getNet]
        }
        set cell_net [clock_new_net "${net_name}_$k"]
        [$copy findITerm GCLK] connect $cell_net
      }
      foreach sector $run {
        lassign [clock_centroid $sector] x y
        set distance [expr {max(1.0, hypot($x - $cell_x, $y - $cell_y))}]
        lappend sector_nets $cell_net
        lappend sector_points [list [expr {$cell_x + $root_offset * ($x - $cell_x) / $distance}] \
          [expr {$cell_y + $root_offset * ($y - $cell_y) / $distance}]]
      }
      set first [expr {$last + 1}]
    }
  } else {

    # Below a clkbuf_16 root cell, cut equal sectors with their root buffers at
    # their centroids, and share them out among the root cell and its copies
    # beside it, on the same input net
    set sectors [clock_partition $branches $spread_sectors {}]
    set items {}
    foreach sector $sectors {
      lappend items [list [llength $items] {*}[clock_centroid $sector] 0.0]
    }
    set sector_nets [lrepeat [llength $sectors] {}]
    set sector_points [lmap item $items {lrange $item 1 2}]
    set input [[$driver findITerm A] getNet]

    # Share the sectors out so that the heaviest net of a root cell is lightest
    lassign [clock_pin_xy [$driver findITerm X]] driver_x driver_y
    set shares [lindex [clock_lightest_split $items [expr {([llength $items] + 1) / 2}] [list $driver_x $driver_y]] 1]
    set k 0
    foreach share $shares {
      if {$k == 0} {
        set share_net $net
      } else {
        lassign [clock_pin_xy [$driver findITerm X]] x y
        set copy [clock_cell "[$driver getName]_$k" [[$driver getMaster] getName] $x [expr {$y + 2.72 * $k}]]
        set share_net [clock_new_net "${net_name}_$k"]
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $share_net
      }
      foreach item $share {
        lset sector_nets [lindex $item 0] $share_net
      }
      incr k
    }
  }
  set sector_count 0
  foreach sector $sectors sector_net $sector_nets point $sector_points {
    set buffer [clock_cell clk_root_${name}_$sector_count $branch_buffer {*}$point]
    set branch_net [clock_new_net ${net_name}_root_$sector_count]
    [$buffer findITerm A] connect $sector_net
    [$buffer findITerm X] connect $branch_net
    foreach branch $sector {
      [[$block findInst [lindex $branch 0]] findITerm A] connect $branch_net
    }
    incr sector_count
  }
  puts [format "clock_branches: %s: %d leaves, %d branch buffers, %d root buffers on %d root cells from %s" \
    $name [llength [dict get $::clock_leaves $name]] $count $sector_count [llength [lsort -unique $sector_nets]] $net_name]
}
global_connect

# Check the gates in front of every sink and the depth of the trees
set gating_after {}
foreach top $::clock_tops {
  set gating_after [dict merge $gating_after [clock_gating [$block findNet $top]]]
}
set changed 0
dict for {sink gates} $::clock_gating_before {
  if {![dict exists $gating_after $sink] || [dict get $gating_after $sink] ne $gates} {
    incr changed
    puts "clock_branches: $sink was behind {$gates}, now [expr {[dict exists $gating_after $sink] ? "{[dict get $gating_after $sink]}" : "on no tree"}]"
  }
}
if {$changed || [dict size $gating_after] != [dict size $::clock_gating_before]} {
  error "clock_branches: the gating of $changed sinks changed ([dict size $::clock_gating_before] sinks before, [dict size $gating_after] after)"
}
puts "clock_branches: [dict size $gating_after] sinks behind the same gates, enables and test enables as before"
foreach top $::clock_tops {
  set depths {}
  dict for {sink cells} [clock_levels [$block findNet $top]] {
    dict lappend depths [llength $cells] $sink
  }
  if {[dict size $depths] != 1} {
    dict for {depth sinks} $depths {
      puts "clock_branches: [llength $sinks] sinks $depth cells below $top, for example [lindex $sinks 0]"
    }
    error "clock_branches: the sinks below $top lie at [dict size $depths] depths"
  }
  puts "clock_branches: every one of [llength [lindex [dict values $depths] 0]] sinks is [dict keys $depths] cells below $top"
}
