# Cells at the SRAM pins

# Place the cell that each SRAM pin needs beside the pin before global placement,
# and hold it there until placement ends: the capture register of every read
# data pin, the tie cell of every tied pin, and a buffer of its own for every
# input pin on an edge that faces the core boundary. The write data registers
# drive the same pin of four banks in both macro rows, so without the buffer
# every such net runs round the macros to the outer edges.
source flow/sites.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set pin_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set ::trk_pin_gap [expr {round(10.5 * $dbu)}]
set ::trk_pin_cells {}

# Return the edge of a macro that a pin lies on, from the pin's shapes
proc pin_edge {term} {
  set macro [[$term getInst] getBBox]
  set box [$term getBBox]
  set distances [list \
    south [expr {[$box yMin] - [$macro yMin]}] \
    north [expr {[$macro yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$macro xMin]}] \
    east [expr {[$macro xMax] - [$box xMax]}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $edge
      set best_distance $distance
    }
  }
  return $best
}

# Place a cell on the free site nearest to the point outside a pin, and fix it
proc place_at_pin {inst term} {
  set pin_gap $::trk_pin_gap
  set box [$term getBBox]
  set macro [[$term getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  set height [[$inst getMaster] getHeight]
  switch [pin_edge $term] {
    south { set y [expr {[$macro yMin] - $pin_gap - $height}] }
    north { set y [expr {[$macro yMax] + $pin_gap}] }
    default { return 0 }
  }
  lassign [free_site [[$inst getMaster] getWidth] $x $y] left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  lappend ::trk_pin_cells $inst
  return 1
}

# Return whether a macro edge faces the core boundary with no rows between
proc outer_edge {term} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set macro [[$term getInst] getBBox]
  switch [pin_edge $term] {
    south { return [expr {[$macro yMin] - [$core yMin] < 40 * $dbu}] }
    north { return [expr {[$core yMax] - [$macro yMax] < 40 * $dbu}] }
  }
  return 0
}

set captured 0
set tied 0
set buffered 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach term [$macro getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set others {}
    set driver ""
    foreach other [$net getITerms] {
      if {$other ne $term} {
        lappend others $other
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
    }
    set pin [$term getMTerm]

    # Capture register of a read data pin
    if {[$term isOutputSignal]} {
      if {[llength $others] == 1 && [[[[lindex $others 0] getInst] getMaster] isSequential]} {
        incr captured [place_at_pin [[lindex $others 0] getInst] $term]
      }
      continue
    }

    # Tie cell of a tied pin
    if {$driver ne "" && [string match *__conb_1 [[[$driver getInst] getMaster] getName]]} {
      if {[llength [$net getITerms]] == 2} {
        incr tied [place_at_pin [$driver getInst] $term]
      }
      continue
    }

    # Buffer of an input pin on an outer edge
    if {$driver eq "" || ![outer_edge $term]} {
      continue
    }
    set name "pinbuf_[regsub -all {[^A-Za-z0-9]+} "[$macro getName]_[$pin getName]" _]"
    set buffer [odb::dbInst_create $block $pin_buffer $name]
    set pin_net [odb::dbNet_create $block ${name}_net]
    $term disconnect
    $term connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    incr buffered [place_at_pin $buffer $term]
  }
}
puts "macro_pins: placed $captured capture registers, $tied tie cells and $buffered pin buffers"
