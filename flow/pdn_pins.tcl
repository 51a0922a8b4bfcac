# Supply pins

# Make a VDD and a VSS pin at both ends of every met5 strap that reaches the west
# or the east die edge, where the processor's grid joins the block. The grid
# generator makes each whole strap a pin, which would feed the grid everywhere,
# so those pins are removed first.
set block [ord::get_db_block]
set die [$block getDieArea]
set met5 [[ord::get_db_tech] findLayer met5]
set pin_length [expr {5 * [$block getDefUnits]}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSpecial
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $met5 || [$box isVia]} {
        continue
      }
      foreach side {west east} {
        if {$side eq "west" && [$box xMin] == [$die xMin]} {
          set x1 [$box xMin]
          set x2 [expr {$x1 + $pin_length}]
        } elseif {$side eq "east" && [$box xMax] == [$die xMax]} {
          set x2 [$box xMax]
          set x1 [expr {$x2 - $pin_length}]
        } else {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 $x1 [$box yMin] $x2 [$box yMax]
        $bpin setPlacementStatus FIRM
        incr count
      }
    }
  }
  if {$count == 0} {
    error "pdn_pins: no met5 strap of $name reaches the west or east edge"
  }
  puts "pdn_pins: $name has $count pins on the west and east edges"
}
