# Global route layers

source flow/cell_padding.tcl

# Reserve part of met1 and met2 for pin access, and leave met3 and met4 whole
# Heavier reservations of 0.3, 0.3, 0.1 and 0.1 left the strips beside the list
# and history macros short of tracks before the routing corridors, and the
# router then sent 134 nets over the macros (run record "Routes over the
# macros"). With the corridors, 0.4 on met1 moved a sixth of its global routes
# to met3 with no overflow on cRw36's placement, and the detailed route's
# passes 0 to 5 left 16,010 violations against 22,633 at 0.15 (trials cE and
# cRw36, run record "Detailed route convergence on the new floorplan"). On the
# placements since then it overflowed: by 1,418 tracks with the detection list
# above the pair (trial A) and by 425 with it east of the pair (trial B), and
# at 0.3 the route after the slew repair did not end in 10 minutes (trial
# B30), where 0.15 took 29 seconds with no overflow (trial B15).
set_global_routing_layer_adjustment met1 0.15
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

# Take the non-default rules off every net
# The router dropped ruled clock nets under congestion during the repairs and
# then faulted on them (GRT-0183, trials pC, pR and hA), so the clock rule goes
# on after the repairs (flow/route_clock_rule.tcl).
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Antenna repair that gets past diodes with no site
# The repair puts a macro pin's diodes at the pin and legalizes them within the
# placer's default reach of 500 sites and 100 rows, which a caller cannot set.
# In the floorplan without strips along the outer macro edges, the upper leak
# macro's inputs on the core's top edge were more than 230 um from any row, and
# the placer stopped the repair with DPL-0036 (run record "Antenna repair after
# global routing"). Each round therefore runs alone. After such a stop the
# diodes outside the rows are removed, every other cell gets back the placement
# status that it had, and the nets that got diodes are routed again
# incrementally, so that the other nets keep their jumpers. A diode that could
# not be placed near its pin is left out; the sign-off lists the antenna rules
# that such nets still break.
proc trk_row_spans {} {
  set spans [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set r [$row getBBox]
    dict lappend spans "[$r yMin] [$r yMax]" [list [$r xMin] [$r xMax]]
  }
  return $spans
}

proc trk_in_row {spans inst} {
  set box [$inst getBBox]
  set key "[$box yMin] [$box yMax]"
  if {[dict exists $spans $key]} {
    foreach span [dict get $spans $key] {
      if {[lindex $span 0] <= [$box xMin] && [$box xMax] <= [lindex $span 1]} {
        return 1
      }
    }
  }
  return 0
}

if {[info commands trk_stock_repair_antennas] eq ""} {
  rename repair_antennas trk_stock_repair_antennas
  proc repair_antennas {args} {
    set rounds 1
    set index [lsearch -exact $args -iterations]
    if {$index >= 0} {
      set rounds [lindex $args [expr {$index + 1}]]
      set args [lreplace $args $index [expr {$index + 1}]]
    }
    set block [ord::get_db_block]
    set repaired 0
    for {set round 1} {$round <= $rounds} {incr round} {
      set status [dict create]
      foreach inst [$block getInsts] {
        dict set status [$inst getName] [$inst getPlacementStatus]
      }
      if {![catch {trk_stock_repair_antennas -iterations 1 {*}$args} result]} {
        set repaired $result
        puts "route_layers: antenna round $round done"
        continue
      }
      if {![string match *DPL-0036* $result]} {
        error $result
      }
      # Remove the new diodes that the placer left outside the rows, and route
      # again only the nets that got diodes, so that the other nets keep their
      # jumpers
      global_route -start_incremental
      set removed 0
      set kept {}
      set pins {}
      set spans [trk_row_spans]
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $status $name]} {
          if {[$inst getPlacementStatus] ne [dict get $status $name]} {
            $inst setPlacementStatus [dict get $status $name]
          }
          continue
        }
        if {[trk_in_row $spans $inst]} {
          $inst setPlacementStatus PLACED
          lappend kept $inst
          continue
        }
        foreach term [$inst getITerms] {
          set net [$term getNet]
          if {$net eq "NULL"} {
            continue
          }
          foreach sink [$net getITerms] {
            if {[[[$sink getInst] getMaster] isBlock]} {
              lappend pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
            }
          }
          $term disconnect
        }
        odb::dbInst_destroy $inst
        incr removed
      }
      foreach inst $kept {
        foreach term [$inst getITerms] {
          set net [$term getNet]
          if {$net ne "NULL"} {
            $term disconnect
            $term connect $net
          }
        }
      }
      # Legalize whatever else the stop left, with the wider reach below
      detailed_placement
      global_route -end_incremental
      puts "route_layers: antenna round $round stopped on DPL-0036; kept [llength $kept] new diodes, removed $removed with no site, on [lsort -unique $pins]"
      set repaired 1
    }
    return $repaired
  }
}

# Let legalization reach further than its default of 500 sites and 100 rows
# Repair after global routing buffers a long wire along its straight line, which
# can cross a macro, and 12 such buffers found no site within the default reach
# (DPL-0036, run record "Routes over the macros").
if {[info commands trk_stock_detailed_placement] eq ""} {
  rename detailed_placement trk_stock_detailed_placement
  proc detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] < 0} {
      lappend args -max_displacement {1000 500}
    }
    trk_stock_detailed_placement {*}$args
  }
}

# Route every net again when an incremental route after repair overflows
# The stock script routes the nets that repair changed incrementally, without
# overflow passes of its own. In rel10 the buffers of the setup repair left
# overflow there (GRT-0116) where the first route had none. A full route with
# the stage's overflow passes then finds room, and it still stops the stage on
# any overflow that it cannot remove.
if {[info commands trk_stock_global_route] eq ""} {
  rename global_route trk_stock_global_route
  proc global_route {args} {
    if {[lsearch -exact $args -end_incremental] < 0} {
      return [trk_stock_global_route {*}$args]
    }
    if {![catch {trk_stock_global_route {*}$args} result]} {
      return $result
    }
    if {![string match *GRT-0116* $result]} {
      error $result
    }
    puts "route_layers: the incremental route after repair left overflow, so every net is routed again"
    set report [lindex $args [expr {[lsearch -exact $args -congestion_report_file] + 1}]]
    set options [list -congestion_iterations 30 -verbose]
    if {[lsearch -exact $args -congestion_report_file] >= 0} {
      lappend options -congestion_report_file $report
    }
    return [trk_stock_global_route {*}$options]
  }
}
