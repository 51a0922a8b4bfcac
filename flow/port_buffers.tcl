# Buffers at the scan ports

# Placement buffers the ports before the scan chains are stitched, when the scan
# inputs drive nothing and the scan outputs are tied, so the stitched chains
# reach those ports straight from their flops. Sign-off wants a buffer at every
# port that switches.
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]

proc is_buffer {inst} {
  return [string match *__buf_* [[$inst getMaster] getName]]
}

set added 0
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set terms [$net getITerms]
  if {![llength $terms]} {
    continue
  }
  set box [$bterm getBBox]

  # Leave a port that already has its buffer
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $terms] == 1 && [is_buffer [[lindex $terms 0] getInst]]} {
      continue
    }
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [is_buffer [$driver getInst]]} {
      continue
    }
  }

  # Put a buffer between the port and its net
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_master ${name}_buf]
  set port_net [odb::dbNet_create $block ${name}_port]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  if {[$bterm getIoType] eq "INPUT"} {
    foreach term $terms {
      $term disconnect
      $term connect $port_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
  } else {
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
  }
  incr added
}
global_connect
puts "port_buffers: $added scan ports buffered"
