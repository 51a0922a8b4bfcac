# Abstract and netlists

set database $::env(HANDOFF_ODB)
set views $::env(HANDOFF_VIEWS)
puts "handoff: abstract and netlists from $database"
read_db $database
set block [ord::get_db_block]
set units [$block getDefUnits]

# Mark the clock ports, so that the abstract gives them USE CLOCK
# Only this session's copy of the database changes.
foreach name {clk_hi clk_lo clk_scan clk_host} {
  [$block findBTerm $name] setSigType CLOCK
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views/trk.lef

# Collect the met5 straps of the grid
set met5 [[ord::get_db_tech] findLayer met5]
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $met5 && ![$box isVia]} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {![llength $straps]} {
  puts "handoff: FAIL no met5 strap of VDD or VSS in $database"
  exit 1
}

# Obstruct every layer below met5 over the whole outline, and met5 only at the straps
# The abstract writer blocks each occupied layer over the bounding box of its
# shapes, which leaves a strip along the south edge open and closes met5 between
# the straps, where the processor's own routing may cross.
set die [$block getDieArea]
proc microns {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}
set outline "[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
set handle [open $views/trk.lef]
set lines [split [read $handle] \n]
close $handle
set first [lsearch -exact $lines "  OBS"]
set last [lsearch -exact -start $first $lines "  END"]
if {$first < 0 || $last < 0} {
  puts "handoff: FAIL no obstruction section in the written abstract"
  exit 1
}
set obstruction [list "  OBS"]
set layers {}
foreach line [lrange $lines $first $last] {
  if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    lappend layers $layer
  }
}
if {"met5" ni $layers} {
  puts "handoff: FAIL the written abstract does not obstruct met5"
  exit 1
}
foreach layer $layers {
  lappend obstruction "    LAYER $layer ;"
  if {$layer eq "met5"} {
    foreach strap $straps {
      lappend obstruction "     RECT  [join [lmap value $strap {microns $value}]] ;"
    }
  } else {
    lappend obstruction "     RECT  $outline ;"
  }
}
lappend obstruction "  END"
set lines [concat [lrange $lines 0 [expr {$first - 1}]] $obstruction [lrange $lines [expr {$last + 1}] end]]
set handle [open $views/trk.lef w]
puts -nonewline $handle [join $lines \n]
close $handle
puts "handoff: abstract obstructs [join [lsearch -all -inline -not $layers met5] {, }] over the outline and met5 at [llength $straps] straps"

# Write the netlist with power pins, every cell included
write_verilog -include_pwr_gnd $views/trk.pg.v

# Write the logic netlist without taps, decaps and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/trk.v
puts "handoff: wrote trk.lef, trk.v and trk.pg.v, leaving [llength $physical] cell types without signal pins out of trk.v"
