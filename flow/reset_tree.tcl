# Reset and scan enable trees

# The core reset and the scan enable each reach about 9,000 pins. Left whole,
# repair_design strings them into chains of buffers, and every flop on them
# that it resizes costs it seconds. Build them as trees before repair, within
# the slew limit less repair's margin, so that repair has nothing to do on
# them and no dont_touch is needed.
source flow/clock_groups.tcl

set block [ord::get_db_block]

# Tree sizes
# A buf_8 leaf at 0.18 pF and a buf_16 at 0.30 pF give about 0.5 ns of slew at
# ss, inside the 0.75 ns limit less the 10% margin. Wire length counts the
# group's estimated Steiner length, and the trunk from the old driver to the
# root has a repeater at least every 600 um.
set ::tree_leaf_master sky130_fd_sc_hd__buf_8
set ::tree_leaf_load 0.18
set ::tree_leaf_span 400.0
set ::tree_upper_master sky130_fd_sc_hd__buf_16
set ::tree_upper_load 0.30
set ::tree_upper_span 1500.0
set ::tree_trunk_span 600.0

# Input load of a pin in pF, from the slow library
set ::tree_pin_caps {}
proc tree_pin_cap {term} {
  set key "[[[$term getInst] getMaster] getName]/[[$term getMTerm] getName]"
  if {![dict exists $::tree_pin_caps $key]} {
    dict set ::tree_pin_caps $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  return [dict get $::tree_pin_caps $key]
}

# Nearest site in a row to a point in um, returned in um
# The rows are cut around the macros and the routing corridors, so a row site
# is clear of both. Other cells are not yet legal and are left to legalization.
set ::tree_rows [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [[$row getSite] getWidth]
}]
proc tree_site {x y width} {
  set dbu [[ord::get_db_block] getDefUnits]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set width [expr {round($width * $dbu)}]
  set best {}
  set best_cost 0
  foreach row $::tree_rows {
    lassign $row x_min y_min x_max step
    set last [expr {$x_min + $step * (($x_max - $x_min - $width) / $step)}]
    set pos [expr {min(max($x_min + $step * round(double($x - $x_min) / $step), $x_min), $last)}]
    set cost [expr {abs($pos - $x) + abs($y_min - $y)}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $pos $y_min]
      set best_cost $cost
    }
  }
  return [lmap value $best {expr {$value / double($dbu)}}]
}

# Place a buffer near a point and drive a new net from it, named after the
# buffer with "_net" added: a net and an instance of one name in one module is
# not legal Verilog, and Icarus stopped on 611 of them in the final netlist
# (trial hA's rate-switch build)
proc tree_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set width [expr {[[[ord::get_db] findMaster $master_name] getWidth] / double([$block getDefUnits])}]
  set inst [clock_cell $name $master_name {*}[tree_site $x $y $width]]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  return $inst
}

# Net that reaches the most pins of the given names
proc tree_widest_net {pin_names} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin_name $pin_names {
      set term [$inst findITerm $pin_name]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        dict incr counts [[$term getNet] getName]
      }
    }
  }
  set widest ""
  set most 0
  dict for {name count} $counts {
    if {$count > $most} {
      set widest $name
      set most $count
    }
  }
  return [[ord::get_db_block] findNet $widest]
}

# Build a tree under the driver of a net for the loads on the given pins, and
# report its cells. Other loads stay on the driver's net, which repair buffers
# for timing: the core reset is also the data input of the three falling-edge
# reset copies, and as leaves of the tree those half-cycle paths ran through
# its trunk and levels and missed setup by up to 0.704 ns (run rel23).
proc tree_build {net prefix pin_names} {
  set driver [$net getFirstOutput]
  set items {}
  set others 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    if {[[$term getMTerm] getName] in $pin_names} {
      lappend items [list $term {*}[clock_pin_xy $term] [tree_pin_cap $term]]
    } else {
      incr others
    }
  }
  puts "reset_tree: $prefix from [[$driver getInst] getName], [llength $items] loads on [$net getName], $others other loads left on it"

  # Cut each level into groups and drive each group from a buffer at its centroid
  set master $::tree_leaf_master
  set load $::tree_leaf_load
  set span $::tree_leaf_span
  set cells {}
  set level 1
  while 1 {
    # Split the leaves by regions of about 500 loads first, which keeps the
    # count search in clock_split short. The last few upper buffers lie too far
    # apart for any cut to merge them within the span, so they share the root.
    set regions [list $items]
    if {$level == 1} {
      set regions [clock_partition $items [expr {int(ceil([llength $items] / 500.0))}] {}]
    }
    set groups {}
    foreach region $regions {
      lappend groups {*}[clock_split $region $load $span]
    }
    if {$level > 1 && [llength $groups] >= [llength $items]} {
      set groups [list $items]
    }
    set next {}
    set largest 0
    foreach group $groups {
      set buffer [tree_buffer ${prefix}_${level}_[llength $next] $master {*}[clock_centroid $group]]
      set buffer_net [[$buffer findITerm X] getNet]
      foreach item $group {
        set term [lindex $item 0]
        $term disconnect
        $term connect $buffer_net
      }
      set largest [expr {max($largest, [llength $group])}]
      set input [$buffer findITerm A]
      lappend next [list $input {*}[clock_pin_xy $input] [tree_pin_cap $input]]
      lappend cells $buffer
    }
    puts [format "reset_tree: %s level %d, %d %s, fanout up to %d" $prefix $level \
      [llength $groups] [string map {sky130_fd_sc_hd__ ""} $master] $largest]
    set items $next
    if {[llength $items] == 1} {
      break
    }
    set master $::tree_upper_master
    set load $::tree_upper_load
    set span $::tree_upper_span
    incr level
  }

  # Join the root to the old driver through repeaters, the first beside the driver
  lassign [lindex $items 0] root root_x root_y
  lassign [clock_pin_xy $driver] driver_x driver_y
  set distance [expr {abs($root_x - $driver_x) + abs($root_y - $driver_y)}]
  set repeaters [expr {max(1, int(ceil($distance / $::tree_trunk_span)))}]
  set load_term $root
  for {set k [expr {$repeaters - 1}]} {$k >= 0} {incr k -1} {
    set fraction [expr {double($k) / $repeaters}]
    set repeater [tree_buffer ${prefix}_trunk_$k $::tree_upper_master \
      [expr {$driver_x + $fraction * ($root_x - $driver_x)}] [expr {$driver_y + $fraction * ($root_y - $driver_y)}]]
    $load_term connect [[$repeater findITerm X] getNet]
    set load_term [$repeater findITerm A]
    lappend cells $repeater
  }
  $load_term connect $net

  set area 0.0
  foreach cell $cells {
    set area [expr {$area + [[$cell getMaster] getWidth] * [[$cell getMaster] getHeight] / double([[ord::get_db_block] getDefUnits]) ** 2}]
  }
  puts [format "reset_tree: %s has %d cells, %.1f um2, %d repeaters over %.0f um to the root" \
    $prefix [llength $cells] $area $repeaters $distance]
}

# Build the trees
# The core reset is the net on the most asynchronous set and reset pins, and the
# scan enable the net on the most scan enable pins, both found after scan
# stitching.
tree_build [tree_widest_net {RESET_B SET_B}] core_reset_tree {RESET_B SET_B}
tree_build [tree_widest_net SCE] scan_enable_tree SCE
global_connect
