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
# load around the gate.
set root_load 0.28
set min_root_buffers 4
set max_root_buffers 10
set spread_sectors 6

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
    set sector_nets [lrepeat [llength $sectors] $net]
    set sector_points {}
    foreach sector $sectors {
      lassign [clock_centroid $sector] x y
      set distance [expr {max(1.0, hypot($x - $root_x, $y - $root_y))}]
      lappend sector_points [list [expr {$root_x + $root_offset * ($x - $root_x) / $distance}] \
        [expr {$root_y + $root_offset * ($y - $root_y) / $distance}]]
    }
  } else {

    # Below a clkbuf_16 root cell, cut equal sectors with their root buffers at
    # their centroids, and give each pair of sectors a root cell of its own
    # beside the first, on the same input net
    set sectors [clock_partition $branches $spread_sectors {}]
    set items {}
    foreach sector $sectors {
      lappend items [list [llength $items] {*}[clock_centroid $sector] 0.0]
    }
    set sector_nets [lrepeat [llength $sectors] {}]
    set sector_points [lmap item $items {lrange $item 1 2}]
    set input [[$driver findITerm A] getNet]
    set k 0
    foreach pair [clock_partition $items [expr {([llength $items] + 1) / 2}] {}] {
      if {$k == 0} {
        set pair_net $net
      } else {
        lassign [clock_pin_xy [$driver findITerm X]] x y
        set copy [clock_cell "[$driver getName]_$k" [[$driver getMaster] getName] $x [expr {$y + 2.72 * $k}]]
        set pair_net [clock_new_net "${net_name}_$k"]
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $pair_net
      }
      foreach item $pair {
        lset sector_nets [lindex $item 0] $pair_net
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
  puts [format "clock_branches: %s: %d leaves, %d branch buffers, %d root buffers on %s" \
    $name [llength [dict get $::clock_leaves $name]] $count $sector_count $net_name]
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
