# Abstract read back

set tech_lef $::env(READBACK_TECH_LEF)
set abstract $::env(READBACK_LEF)
puts "readback: reading $abstract after [file tail $tech_lef]"
read_lef $tech_lef
read_lef $abstract

# Find the block's master
set master NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster trk]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq "NULL"} {
  puts "readback: FAIL no macro trk in $abstract"
  exit 1
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "readback: lef size %.3f %.3f class %s" \
  [expr {double($width) / $units}] [expr {double($height) / $units}] [$master getType]]

# List each pin with the edges and layers of its shapes
proc edges_of {box width height} {
  set edges {}
  if {[$box xMin] == 0} { lappend edges west }
  if {[$box xMax] == $width} { lappend edges east }
  if {[$box yMin] == 0} { lappend edges south }
  if {[$box yMax] == $height} { lappend edges north }
  return [expr {[llength $edges] ? [join $edges +] : "inside"}]
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts "readback: lef pin [$mterm getName] [$mterm getIoType] [$mterm getSigType]\
        [[$box getTechLayer] getName] [edges_of $box $width $height]"
    }
  }
}

# List the obstructions by layer, with their share of the outline
set area {}
set count {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr count $layer
  set size [expr {double([$box getDX]) * [$box getDY]}]
  dict set area $layer [expr {([dict exists $area $layer] ? [dict get $area $layer] : 0.0) + $size}]
}
dict for {layer shapes} $count {
  puts [format "readback: lef obstruction %s %d %.4f" $layer $shapes \
    [expr {[dict get $area $layer] / (double($width) * $height)}]]
}
puts "readback: lef done"
