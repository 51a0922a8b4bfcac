# Timing model and port constraints read back

set model $::env(READBACK_MODEL)
set sdc $::env(READBACK_SDC)
set top $::env(READBACK_TOP)
set corner $::env(READBACK_CORNER)
puts "readback: reading $model and $sdc at $corner"
read_liberty $::env(READBACK_CELL_LIB)
read_liberty $model

# Find the model's cell
set cells [get_lib_cells -quiet [file rootname [file tail $model]]/trk]
if {[llength $cells] != 1} {
  puts "readback: FAIL no cell trk in a library [file rootname [file tail $model]]"
  exit 1
}
set cell [lindex $cells 0]
puts "readback: model library [get_name [$cell liberty_library]] cell [get_name $cell]"

# Write a top that instantiates the model with a port for each of its pins
set names {}
set declarations {}
set connections {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  set name [get_name $port]
  set range ""
  if {[$port is_bus]} {
    set members {}
    set bits [$port member_iterator]
    while {[$bits has_next]} {
      lappend members [get_name [$bits next]]
    }
    $bits finish
    regexp {\[(\d+)\]$} [lindex $members 0] -> first
    regexp {\[(\d+)\]$} [lindex $members end] -> last
    set range "\[$first:$last\] "
  }
  lappend names $name
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
$iterator finish
set handle [open $top w]
puts $handle "module trk_top ([join $names {, }]);"
puts $handle [join $declarations \n]
puts $handle "  trk u_trk (\n[join $connections ,\n]\n  );"
puts $handle "endmodule"
close $handle
read_verilog $top
link_design trk_top
puts "readback: model top [llength $names] ports"

# Read the mode's constraints for this corner
set trk_corner $corner
read_sdc $sdc

# Report what the constraints leave untimed
sta::with_output_to_variable report {
  check_setup -verbose
}
foreach line [split $report \n] {
  if {[string trim $line] ne ""} {
    puts "readback: model check_setup [string trim $line]"
  }
}

# Report the latency at the model's clock pins, with and without the model's own
# The latency report is taken at the top level, since it comes out empty when
# taken inside a procedure.
proc late_latencies {report} {
  set found {}
  foreach line [split $report \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
      if {![dict exists $found $clock] || $late > [dict get $found $clock]} {
        dict set found $clock $late
      }
    }
  }
  return $found
}
sta::with_output_to_variable report {
  report_clock_latency -include_internal_latency
}
set internal [late_latencies $report]
sta::with_output_to_variable report {
  report_clock_latency
}
set external [late_latencies $report]
dict for {clock late} $internal {
  puts "readback: model latency $clock $late [expr {[dict exists $external $clock] ? [dict get $external $clock] : 0.0}]"
}

# Report the worst slack at the ports
foreach {check side} {setup max hold min} {
  puts [format "readback: model slack %s %.3f" $check [worst_slack -$side]]
}
puts "readback: model done"
