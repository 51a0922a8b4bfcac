# Edge balance from the clock ports to clk_core

set check_name clock_edges
set limit_ps 60.0
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] clock_paths.tcl]

# Time the cells without derates
# The figure is a property of the matched NAND2 pairs, as an SDF would give it,
# so the OCV derates are removed.
unset_timing_derate
update_arrivals

# Measure each edge from the port to the end of each mux
proc edge_delays {pin clock} {
  set rise [clock_latency $pin $clock rise max ^]
  set fall [clock_latency $pin $clock fall max v]
  if {$rise eq "" || $fall eq ""} {
    check_fail "$clock does not pass both edges unchanged to [get_full_name $pin]"
  }
  return [list $rise $fall]
}

set stages {}
if {$core_source in {clk_hi clk_lo}} {
  set rate_pin [get_pins -quiet u_clocks.u_rate_mux.u_nand_out/Y]
  if {[llength $rate_pin] != 1} {
    check_fail "pin u_clocks.u_rate_mux.u_nand_out/Y is not in the database"
  }
  lappend stages "rate mux" [edge_delays $rate_pin $core_source]
}
lappend stages clk_core [edge_delays $core_root clk_core]

foreach {stage delays} $stages {
  lassign $delays rise fall
  puts [format "%s: %s to %-9s rise %.3f ns, fall %.3f ns, fall minus rise %+.1f ps" \
    $check_name $core_source $stage $rise $fall [expr {($fall - $rise) * 1000.0}]]
}
set difference [expr {($fall - $rise) * 1000.0}]

set verdict [expr {abs($difference) <= $limit_ps ? "PASS" : "FAIL"}]
puts [format "%s %s: fall minus rise %+.1f ps from %s to clk_core, limit %.0f ps either way (%s, %s, no derates)" \
  $verdict $check_name $difference $core_source $limit_ps $corner [file rootname [file tail $constraints]]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
