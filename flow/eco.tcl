# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl

# Read the slow, typical and fast corners
# The flow's own loading reads only the slow and fast corners, and sign-off also
# times hold at the typical one.
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners ss tt ff
foreach {corner library} {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} {
  read_liberty -corner $corner $cells/sky130_fd_sc_hd__$library.lib
  foreach view $::env(ADDITIONAL_LIBS) {
    read_liberty -corner $corner $view
  }
}
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
# Trial E3: estimate the changed nets at twice the platform's met1 wire RC
set_wire_rc -signal -resistance 1.7858e-03 -capacitance 3.4475e-04
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Set the routing layers, with every net's rule left off
# flow/route_layers.tcl takes the rules off. The detailed router writes back the
# wires of every net that it read, and for a net with a rule it takes each via's
# rule from its lower layer, li1 for the vias onto cell pins, which the clock
# rule (flow/route_clock_rule.tcl) does not have: with the rules put back, the
# ECO's route on trial H's layout stopped on signal 11 in
# dbWireEncoder::newPath as it wrote the wires back. Without its rule the router
# holds a clock net to the default spacing, which its wires already keep, so it
# rips up no clock net that the ECO did not touch.
source flow/route_layers.tcl

# Read the flow's constraints
# These are the cruise constraints with the scan ports left free, so that
# repair also sees the shift paths of every chain. The stage cannot read the
# three mode files in turn: the port delays count from a reference pin, and
# OpenSTA can neither replace nor unset such a delay within a session. Each
# mode is timed afterwards in a session of its own.
set ::clock_tree_built 1
source $::env(TRK_FLOW_SDC)

# Read the stage's own extraction
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_$corner.spef
}

# Report worst and total slack
proc eco_report {heading} {
  puts "eco: $heading:\
    setup [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3],\
    hold [sta::format_time [sta::worst_slack_cmd min] 3] [sta::format_time [sta::total_negative_slack_cmd min] 3]"
}

eco_report "before repair"

# Estimate only the nets that repair changes
# Every other net keeps its extracted parasitics, and a changed net gets a
# Steiner estimate. repair_timing would switch a routed design to the
# detailed-routing source, whose incremental global route has no nets on a
# routed database and crashes in its first callback (addDirtyNet), and whose
# rebuffering reads global routes that a routed database does not have
# (RSZ-0074). Repair therefore runs with the design reported as unrouted.
est::set_parasitics_src placement
proc eco_repair {command args} {
  rename design_is_routed eco_stock_design_is_routed
  proc design_is_routed {args} {
    return 0
  }
  catch {$command {*}$args} result options
  rename design_is_routed ""
  rename eco_stock_design_is_routed design_is_routed
  return -options $options $result
}

# Read the detailed route's own markers
proc eco_markers {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set markers {}
  foreach {all rule x0 y0 x1 y1 layer} [regexp -all -inline -line \
      {violation type: (.*)\n.*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    lappend markers [list $rule $layer $x0 $y0 $x1 $y1]
  }
  return $markers
}

# Note each cell and net
set masters [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set masters $name [[$inst getMaster] getName]
  dict set status $name [$inst getPlacementStatus]
}
proc eco_net_pins {net} {
  set names {}
  foreach term [$net getITerms] {
    lappend names [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  foreach term [$net getBTerms] {
    lappend names [$term getName]
  }
  return [lsort $names]
}
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [eco_net_pins $net]
}

# Split the clock leaves that are slow at tt
# The sign-off limits the slew at register clock pins to 150 ps at tt. On
# routed leaves of about 0.03 pF a gate leaf reached 150.68 ps, so every leaf
# with a sink over 135 ps on this extraction gets a copy of its driver beside
# the half of its sinks farther from it. A driver with one sink, or with sinks
# other than register clock pins, is only reported. The leaves are read again
# after the repair (below).
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  dict set register_clock_pins "[[$term getInst] getName]/[[$term getMTerm] getName]" 1
}

# The drivers of the clock leaves with a register clock pin over limit at tt,
# with the worst slew of each; with changed set, only the leaves on which a
# sink's cell differs from the routed database's
proc eco_slow_leaves {limit changed masters} {
  set slow_drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    set term [sta::sta_to_db_pin $pin]
    sta::with_output_to_variable text [list report_slews -corner tt -digits 4 $pin]
    if {![regexp {\^ [-\d.]+:([-\d.]+) v [-\d.]+:([-\d.]+)} $text -> rise fall]} {
      error "eco: no slew at tt in '$text'"
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew <= $limit} {
      continue
    }
    set net [$term getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: clock net [$net getName] has no driver"
    }
    if {$changed} {
      set found 0
      foreach sink [$net getITerms] {
        set name [[$sink getInst] getName]
        if {![$sink isOutputSignal] && (![dict exists $masters $name] || [dict get $masters $name] ne [[[$sink getInst] getMaster] getName])} {
          set found 1
          break
        }
      }
      if {!$found} {
        continue
      }
    }
    set name [[$driver getInst] getName]
    if {![dict exists $slow_drivers $name] || $slew > [dict get $slow_drivers $name]} {
      dict set slow_drivers $name $slew
    }
  }
  return $slow_drivers
}

# Give the farther half of each slow leaf's sinks a copy of its driver, named
# with suffix
proc eco_split_leaves {block slow_drivers register_clock_pins suffix} {
  set split_count 0
  dict for {name slew} $slow_drivers {
    set driver [$block findInst $name]
    foreach term [$driver getITerms] {
      if {[$term isOutputSignal]} {
        set output $term
      }
    }
    set leaf_net [$output getNet]
    set sinks {}
    set others 0
    foreach term [$leaf_net getITerms] {
      if {[$term isInputSignal]} {
        lassign [$term getAvgXY] found x y
        lappend sinks [list $term $x $y]
        if {![dict exists $register_clock_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]} {
          incr others
        }
      }
    }
    if {[llength $sinks] < 2 || $others > 0} {
      puts "eco: clock driver $name at [format %.4f $slew] ns at tt, [llength $sinks] sinks with $others not register clock pins, left as it is"
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set sinks [lsort -real -index 3 [lmap sink $sinks {
      list {*}$sink [expr {hypot([lindex $sink 1] - $driver_x, [lindex $sink 2] - $driver_y)}]
    }]]
    set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach sink $far {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set copy [odb::dbInst_create $block [$driver getMaster] ${name}$suffix]
    $copy setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
    $copy setPlacementStatus PLACED
    foreach term [$driver getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$term isInputSignal]} {
        [$copy findITerm [[$term getMTerm] getName]] connect $net
      }
    }
    set copy_net [odb::dbNet_create $block [$leaf_net getName]$suffix]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    foreach sink $far {
      set term [lindex $sink 0]
      $term disconnect
      $term connect $copy_net
    }
    puts "eco: clock leaf $name at [format %.4f $slew] ns at tt split, [llength $far] of [llength $sinks] sinks to ${name}$suffix"
    incr split_count
  }
  return $split_count
}

set leaf_slew_limit 0.135
set slow_drivers [eco_slow_leaves $leaf_slew_limit 0 $masters]
set split_count [eco_split_leaves $block $slow_drivers $register_clock_pins _split]
puts "eco: [dict size $slow_drivers] clock leaves with a sink over $leaf_slew_limit ns at tt, $split_count split"

# Keep slew repair out of the strips that the detailed route left with violations
# Routes there are already over capacity, and most of the markers left after
# four passes (eco5-a) and five (eco5-b) lay in those strips, on changed nets.
# The nets driven by cells within 30 um of one of the route's markers are held
# for this repair alone. With the cells held, it stopped on a buffer that it
# could not put in front of them (RSZ-3006), and setup repair stops on a held
# net (ODB-0372).
set halo 30
set strips [dict create]
foreach marker [eco_markers $::env(REPORTS_DIR)/5_route_drc.rpt] {
  lassign $marker rule layer x0 y0 x1 y1
  set box [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  for {set x [expr {int([lindex $box 0] / 100)}]} {$x <= int([lindex $box 2] / 100)} {incr x} {
    for {set y [expr {int([lindex $box 1] / 100)}]} {$y <= int([lindex $box 3] / 100)} {incr y} {
      dict lappend strips "$x $y" $box
    }
  }
}
set units [$block getDbUnitsPerMicron]
set held {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
    continue
  }
  set bbox [$inst getBBox]
  set x0 [expr {double([$bbox xMin]) / $units}]
  set y0 [expr {double([$bbox yMin]) / $units}]
  set x1 [expr {double([$bbox xMax]) / $units}]
  set y1 [expr {double([$bbox yMax]) / $units}]
  set key "[expr {int($x0 / 100)}] [expr {int($y0 / 100)}]"
  if {![dict exists $strips $key]} {
    continue
  }
  foreach box [dict get $strips $key] {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      lappend held $inst
      break
    }
  }
}
set held_nets {}
foreach inst $held {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isOutputSignal] && $net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
      # Trial E4: clock gate enables are repaired even in the strips
      set enable 0
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "GATE" && [string match sky130_fd_sc_hd__sdlclkp_* [[[$load getInst] getMaster] getName]]} {
          set enable 1
          break
        }
      }
      if {$enable} {
        continue
      }
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
}
puts "eco: [llength $held_nets] nets of [llength $held] cells in the strips held for the repair"

# Repair slew and capacitance to the constraints' own limits
# The flow's 10% margins are meant for placement estimates. On route-5 they
# resized 392 cells, and every net on a resized cell is routed again.
eco_repair repair_design -slew_margin 0 -cap_margin 0
foreach net $held_nets {
  $net setDoNotTouch 0
}
eco_report "after repair_design"

# Repair setup, then hold
# Hold is repaired to 60 ps. Every net but the changed ones keeps its extracted
# parasitics here, but the changed nets get estimates: at a margin of 20 ps on
# rel12's layout the stage expected +0.021 ns, and the extraction after its
# route gave -0.014 ns at tt (4 endpoints) and -0.023 ns at ff (8), scan inputs
# of host FIFO words whose nets it had changed, about 44 ps less.
set setup_margin 0.05
eco_repair repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10000
eco_repair repair_timing -hold -hold_margin 0.06

# Split again the leaves whose sinks the repair resized
# Each such leaf is routed again after the repair. In run rel25 the repair
# resized registers on the leaf clk_leaf_det_301, whose net then routed at
# 0.0455 pF against 0.0307 pF, and u_cfar_up.window[115] read 150.4 ps at tt in
# the sign-off against 109.4 ps on the routed database. Such a leaf is split
# when a sink reads over 120 ps at tt on the repair's estimates.
set changed_slew_limit 0.120
set slow_drivers [eco_slow_leaves $changed_slew_limit 1 $masters]
set split_count [eco_split_leaves $block $slow_drivers $register_clock_pins _split2]
puts "eco: after repair, [dict size $slow_drivers] clock leaves with a resized sink and a sink over $changed_slew_limit ns at tt, $split_count split"
# The copies move the clock of their sinks, so setup and hold are repaired again
eco_repair repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10000
eco_repair repair_timing -hold -hold_margin 0.06
eco_report "after repair, on placement estimates of the changed nets"
report_checks -path_delay max -fields {capacitance slew fanout} -digits 3

# Legalize only the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
# Keep a free site on each side of the new and resized cells, so that none of
# them abuts the pins of an untouched cell
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
check_placement
puts "eco: [llength $changed] new or resized cells"

# Collect the nets whose pins changed or moved
set dirty [dict create]
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
# A removed buffer or a pin swap leaves a net with other pins on unchanged
# cells, so compare the pins themselves, not their count.
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins $name] || [dict get $pins $name] ne [eco_net_pins $net])} {
    dict set dirty $name $net
  }
}
puts "eco: [dict size $dirty] nets changed"

# Free the reset pins
# Route-5's own pin access left four cell pins without an access point, and
# the detailed router stops on such a pin (DRT-1231) only while its net still
# has wires. Each stop names only a few pins (three, then two in eco3-f), so
# the wires come off every net that reaches a reset or set pin.
set reset_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $dirty [$net getName]]} {
    continue
  }
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] in {RESET_B SET_B}} {
      dict set dirty [$net getName] $net
      incr reset_nets
      break
    }
  }
}
puts "eco: $reset_nets reset nets to route again"

# Take the wires off and route globally
# On a routed database the global router routes only the nets without wires,
# and it writes guides for those nets alone, so every other net keeps its
# wires and guides. Its stock 50 overflow iterations sent changed nets on
# detours of up to 14 times their length (trial eco3-i), so the route takes
# ten. The reset nets are routed with the changed ones, so that neither set
# is planned into space that the other takes.
set destroyed 0
dict for {name net} $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: took the wires off $destroyed nets"

# Keep the new routes off met1 and met2
# The router counts the old wires as blockages but not their vias, and met1
# and met2 are full around the pins. After the first three passes of eco5-a,
# 3,844 of 4,792 markers lay on met1 and met2 against untouched nets or cells,
# while met3 and met4 are less than half used.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.6
global_route -congestion_iterations 10 -allow_congestion -verbose
set unguided 0
dict for {name net} $dirty {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    puts "eco: net $name has no route guides"
    incr unguided
  }
}
if {$unguided > 0} {
  error "eco: $unguided changed nets have no route guides"
}
global_connect

# Route in detail
# Should the router still stop on a pin without an access point, take that
# net's wires off too and route again.
set drc_report $::env(REPORTS_DIR)/5_2_eco_drc.rpt
# The passes are capped like the detailed route's own (ECO_DROUTE_END_ITERATION
# in flow/config.mk): on a layout that the route leaves with thousands of
# violations each pass works all of them.
set route [list detailed_route -output_drc $drc_report -drc_report_iter_step 4 -verbose 1]
proc eco_detailed_route {passes} {
  global block dirty route
  for {set round 1} {1} {incr round} {
    set failed [catch {tee -variable output [concat $route -droute_end_iter $passes]} result]
    if {!$failed} {
      return
    }
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$round == 3 || $blocked eq ""} {
      error $result
    }
    set destroyed 0
    foreach {line pin} $blocked {
      set inst [$block findInst [file dirname $pin]]
      set net [[$inst findITerm [file tail $pin]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set dirty [$net getName] $net
        incr destroyed
      }
    }
    puts "eco: detailed route round $round stopped on DRT-1231, took the wires off $destroyed more nets"
  }
}
eco_detailed_route $::env(ECO_DROUTE_END_ITERATION)

# Count the antennas; no antenna repair
# repair_antennas works on every net of the design. On trial H's layout, after
# this stage's route, it put 2,047 diodes on 792 nets (59 of them nets that the
# ECO changed), its global route of those nets left the guides congested, and
# the detailed router refused them (DRT-0352), so the stage leaves the
# antennas as the route left them and lists the nets that break a rule.
proc eco_antenna_nets {report} {
  check_antennas -report_file $report
  set stream [open $report]
  set nets [regexp -all -inline -line {^Net: (\S+)} [read $stream]]
  close $stream
  set names {}
  foreach {line name} $nets {
    lappend names $name
  }
  return $names
}
set antenna_nets [eco_antenna_nets $::env(REPORTS_DIR)/5_2_eco_antennas.log]
set broken 0
foreach name $antenna_nets {
  if {[dict exists $dirty $name]} {
    incr broken
  }
}
puts "eco: [llength $antenna_nets] nets break antenna rules, $broken of them changed by the ECO"

# Compare the router's markers with the detailed route's own
# A marker is the route's when one of the same rule on the same layer lies
# within a micron of it there.
set baseline [eco_markers $::env(REPORTS_DIR)/5_route_drc.rpt]
set markers [eco_markers $drc_report]
set added 0
foreach marker $markers {
  lassign $marker rule layer x0 y0 x1 y1
  set known 0
  foreach old $baseline {
    lassign $old old_rule old_layer ox0 oy0 ox1 oy1
    if {$old_rule eq $rule && $old_layer eq $layer && $ox0 <= $x1 + 1 && $x0 <= $ox1 + 1 && $oy0 <= $y1 + 1 && $y0 <= $oy1 + 1} {
      set known 1
      break
    }
  }
  if {!$known} {
    puts "eco: added marker $rule on $layer at ($x0, $y0) - ($x1, $y1)"
    incr added
  }
}
puts "eco: [llength $markers] router violations against [llength $baseline] after the detailed route, $added added"

if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
# Keep the repaired layout only when it adds no violation, or, on a layout that
# the capped route left with violations, when it leaves fewer than the route did.
# Otherwise the routed database goes on to fill unchanged, and the stage says so.
if {$added > 0 && [llength $markers] >= [llength $baseline]} {
  orfs_write_db $::env(OBJECTS_DIR)/5_2_eco_rejected.odb
  file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_eco.odb
  puts "eco: rejected: $added violations added and [llength $markers] in all against [llength $baseline];\
    the routed database goes on unchanged as 5_2_eco.odb"
} else {
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
  puts "eco: done"
}
