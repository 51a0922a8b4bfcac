# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source flow/route_layers.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Take the fill out
# Do it before anything times the design. The parasitic estimator watches the
# database from its first use, and a removed filler's supply pins would leave
# it with changed nets that no repair made (EST-0104).
remove_fillers

# Read the constraints and the sign-off's parasitics
set ::clock_tree_built 1
source $::env(TRK_FLOW_SDC)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
puts "eco: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Estimate only the nets that repair changes
# Every other net keeps its SPEF, and a changed net gets a Steiner estimate.
# repair_timing would switch a routed design to the detailed-routing source,
# whose incremental global route has no nets on a routed database and crashes
# in its first callback (addDirtyNet), and whose rebuffering reads global
# routes that a routed database does not have (RSZ-0074). Repair therefore
# runs with the design reported as unrouted.
est::set_parasitics_src placement
proc trk_repair {command args} {
  rename design_is_routed trk_stock_design_is_routed
  proc design_is_routed {args} {
    return 0
  }
  catch {$command {*}$args} result options
  rename design_is_routed ""
  rename trk_stock_design_is_routed design_is_routed
  return -options $options $result
}

# Note each cell and net
set masters [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set masters $name [[$inst getMaster] getName]
  dict set status $name [$inst getPlacementStatus]
}
proc trk_net_pins {net} {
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
  dict set pins [$net getName] [trk_net_pins $net]
}

# Repair setup, then hold
trk_repair repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
  -repair_tns 100 -max_passes $::env(ECO_MAX_PASSES) -verbose
trk_repair repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
puts "eco: after repair, on placement estimates of the changed nets"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -fields {capacitance slew fanout} -digits 3

if {!$::env(ECO_ROUTE)} {
  puts "eco: stopped before legalization"
  exit
}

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
  if {![$net isSpecial] && (![dict exists $pins $name] || [dict get $pins $name] ne [trk_net_pins $net])} {
    dict set dirty $name $net
  }
}
puts "eco: [dict size $dirty] nets changed"

# Take their wires off and route them globally
# On a routed database the global router routes only the nets without wires,
# and it writes guides for those nets alone, so every other net keeps its
# wires and guides. Its incremental mode is no use here: started before repair
# it stops on the first removed buffer (GRT-0703, it cannot merge the routes of
# nets that it never routed), and started after it, it sees no change.
set destroyed 0
dict for {name net} $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: took the wires off $destroyed nets"
global_route -allow_congestion -verbose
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
orfs_write_db $::env(OBJECTS_DIR)/eco_global_route.odb

# Free the reset pins
# Pin access runs with the old wires in place, and the reset pins of some
# untouched flops then get no access point. The detailed router stops on such
# a pin in its first pass (DRT-1231), and the pin is accepted once its own net
# has no wires. Take the wires off every net that reaches a reset or set pin,
# and keep its guides, so that the router routes these nets again.
set reset_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] in {RESET_B SET_B}} {
      odb::dbWire_destroy [$net getWire]
      incr reset_nets
      break
    }
  }
}
puts "eco: took the wires off $reset_nets reset nets"

# Route in detail
# Should the router still stop on a pin without an access point, take that
# net's wires off too and route again.
set route [list detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
for {set round 1} {1} {incr round} {
  set failed [catch {tee -variable output $route} result]
  if {!$failed} {
    break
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
      incr destroyed
    }
  }
  puts "eco: detailed route round $round stopped on DRT-1231, took the wires off $destroyed more nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill and write the database for the final report
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: done"
