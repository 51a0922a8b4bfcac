# Utilization at the floorplan and after

set check_name utilization
set target_pct 44.0
set tolerance_pct 0.5

proc check_fail {message} {
  puts "FAIL $::check_name: $message"
  exit 1
}

foreach name {UTIL_SYNTH UTIL_FLOORPLAN} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    check_fail "$name does not name a database"
  }
}
set final ""
if {[info exists ::env(UTIL_FINAL)] && $::env(UTIL_FINAL) ne ""} {
  set final $::env(UTIL_FINAL)
  if {![file isfile $final]} {
    check_fail "UTIL_FINAL names $final, which does not exist"
  }
}

# Measure cell areas and the placeable area of one block, in um2
# The placeable area is the area of the rows less every part of a row that a
# placement blockage (soft ones included) or a macro with its halo overlaps.
proc measure {block} {
  set dbu [$block getDefUnits]
  set area_unit [expr {double($dbu) * $dbu}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $area_unit}]
  if {$core_area <= 0} {
    check_fail "[$block getName] has no core area"
  }

  # Sort the instances by kind
  set areas {logic 0.0 antenna 0.0 tap 0.0 filler 0.0 macro 0.0 other 0.0}
  set keepouts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $area_unit}]
    switch -glob -- [$master getType] {
      BLOCK* {
        set kind macro
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
          lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
      }
      CORE_WELLTAP { set kind tap }
      CORE_SPACER { set kind filler }
      CORE_ANTENNACELL { set kind antenna }
      CORE - CORE_TIEHIGH - CORE_TIELOW - CORE_FEEDTHRU { set kind logic }
      default { set kind other }
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Subtract the keep-outs from each row
  set rows [$block getRows]
  if {![llength $rows]} {
    check_fail "[$block getName] has no rows"
  }
  set row_area 0.0
  set placeable 0.0
  foreach row $rows {
    set box [$row getBBox]
    set covered {}
    foreach keepout $keepouts {
      lassign $keepout x1 y1 x2 y2
      if {$y1 < [$box yMax] && $y2 > [$box yMin] && $x1 < [$box xMax] && $x2 > [$box xMin]} {
        lappend covered [list [expr {max($x1, [$box xMin])}] [expr {min($x2, [$box xMax])}]]
      }
    }
    set blocked 0
    set reach [$box xMin]
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span from to
      set from [expr {max($from, $reach)}]
      if {$to > $from} {
        incr blocked [expr {$to - $from}]
        set reach $to
      }
    }
    set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $area_unit}]
    set placeable [expr {$placeable + ([$box dx] - $blocked) * double([$box dy]) / $area_unit}]
  }
  if {$placeable <= 0} {
    check_fail "[$block getName] has no placeable area"
  }
  return [dict merge $areas [list core $core_area rows $row_area placeable $placeable keepouts [llength $keepouts]]]
}

proc report {label figures} {
  puts [format "%s: %s: core %.0f um2, rows %.0f um2, placeable %.0f um2 after %d keep-outs" \
    $::check_name $label [dict get $figures core] [dict get $figures rows] [dict get $figures placeable] \
    [dict get $figures keepouts]]
  puts [format "%s: %s: macros %.0f um2, logic %.0f um2, taps %.0f um2, antenna %.0f um2, fill %.0f um2, other %.0f um2" \
    $::check_name $label [dict get $figures macro] [dict get $figures logic] [dict get $figures tap] \
    [dict get $figures antenna] [dict get $figures filler] [dict get $figures other]]
}

# Sum the standard-cell area of an unplaced netlist, in um2
proc cell_area {block} {
  set dbu [$block getDefUnits]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
  }
  return $area
}

# Starting figure
# The cells are the synthesized netlist's, before the floorplan swaps its flops
# for scan flops, and the area is the floorplan's placeable area.
puts "$check_name: synthesized netlist $::env(UTIL_SYNTH)"
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(UTIL_SYNTH)
set synth_area [cell_area [[$synth_db getChip] getBlock]]
if {$synth_area <= 0} {
  check_fail "the synthesized netlist holds no standard cells"
}
puts "$check_name: floorplan $::env(UTIL_FLOORPLAN)"
read_db $::env(UTIL_FLOORPLAN)
set start [measure [ord::get_db_block]]
report floorplan $start
set start_pct [expr {100.0 * $synth_area / [dict get $start placeable]}]
puts [format "%s: floorplan: synthesized cells %.0f um2, %.2f%% of the placeable area" $check_name \
  $synth_area $start_pct]
puts [format "%s: floorplan: cells after the scan swap %.2f%%, %.2f%% with the taps" $check_name \
  [expr {100.0 * [dict get $start logic] / [dict get $start placeable]}] \
  [expr {100.0 * ([dict get $start logic] + [dict get $start tap]) / [dict get $start placeable]}]]

# Final figure for the record
if {$final ne ""} {
  puts "$check_name: final $final"
  set final_db [odb::dbDatabase_create]
  odb::read_db $final_db $final
  set figures [measure [[$final_db getChip] getBlock]]
  report final $figures
  set cells [expr {[dict get $figures logic] + [dict get $figures antenna]}]
  set final_pct [expr {100.0 * $cells / [dict get $figures placeable]}]
  puts [format "%s: final: %.2f%% of the placeable area (cells and diodes), %.2f%% with the taps" $check_name \
    $final_pct [expr {100.0 * ($cells + [dict get $figures tap]) / [dict get $figures placeable]}]]
}

set verdict [expr {abs($start_pct - $target_pct) <= $tolerance_pct ? "PASS" : "FAIL"}]
set final_text [expr {$final eq "" ? "" : [format ", final %.2f%%" $final_pct]}]
puts [format "%s %s: starting utilization %.2f%%, target %.1f%% within %.1f points%s" \
  $verdict $check_name $start_pct $target_pct $tolerance_pct $final_text]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
