# Placement boxes for the layout picture

# Usage: openroad -no_init -exit scripts/layout_boxes.tcl, with IMAGE_ODB naming the
# database and IMAGE_BOXES the text file to write. Each line gives a group and a
# box in microns: the die, each macro, each pin, and each cell under the name of
# its top-level unit, found as flow/unit_labels.tcl finds it.
foreach name {IMAGE_ODB IMAGE_BOXES} {
  if {![info exists ::env($name)]} {
    puts "layout_boxes: $name is not set"
    exit 1
  }
}
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set out [open $::env(IMAGE_BOXES) w]

proc box_line {out group box} {
  global dbu
  puts $out [format "%s %.2f %.2f %.2f %.2f" $group [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

source flow/unit_labels.tcl
set labels [unit_labels $block]
box_line $out die [$block getDieArea]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box_line $out macro [$inst getBBox]
    continue
  }
  if {[$master getType] ne "CORE" || [string match *tapvpwrvgnd* [$master getName]]} {
    continue
  }
  set unit other
  if {[dict exists $labels [$inst getName]]} {
    set unit [dict get $labels [$inst getName]]
  }
  box_line $out $unit [$inst getBBox]
  incr count
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    box_line $out pin [$bpin getBBox]
  }
}
close $out
puts "layout_boxes: wrote $count cells to $::env(IMAGE_BOXES)"
