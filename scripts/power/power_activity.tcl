# Standard-cell power from one activity file

set check_name power_activity
set tree_built auto
source [file join [file dirname [info script]] .. sta session.tcl]

set vcd [existing_file POWER_VCD]
set scope [required_env POWER_SCOPE]
set coverage_min 95.0

# Give the clock nets a built tree's transition until there is one
# Without a tree a clock net drives every sink and its transition runs to several
# nanoseconds, at which OpenSTA caps a pin's activity and inflates internal power.
# The 0.15 ns is sign-off's clock-pin limit at the typical corner.
if {!$tree_built} {
  set clock_pins {}
  foreach net [sta::find_all_clk_nets] {
    set found [get_nets -quiet [$net getName]]
    if {[llength $found] != 1} {
      check_fail "clock net [$net getName] is not in the timing network"
    }
    lappend clock_pins {*}[get_pins -of_objects $found]
  }
  set_assigned_transition 0.15 $clock_pins
  puts "$check_name: [llength $clock_pins] clock net pins at 0.15 ns"
}

# Read the activity
puts "$check_name: activity $vcd, scope $scope"
read_vcd -scope $scope $vcd

# Check that the activity covers the netlist
# Pins that the VCD does not annotate would get the default activity.
sta::with_output_to_variable annotation {
  report_activity_annotation
}
set counts {}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
    dict set counts $source $count
  } elseif {[string trim $line] ne "" && ![string match "Annotated*" [string trim $line]]} {
    check_fail "unparsed line in the activity annotation report: $line"
  }
}
if {![dict exists $counts unannotated]} {
  check_fail "the activity annotation report has no unannotated count"
}
if {![dict exists $counts vcd]} {
  dict set counts vcd 0
}
set pins [tcl::mathop::+ {*}[dict values $counts]]
set coverage [expr {100.0 * [dict get $counts vcd] / $pins}]
puts [format "%s: %s, %.1f%% of %d pins from the VCD" $check_name $counts $coverage $pins]
if {$coverage < $coverage_min} {
  check_fail [format "the VCD annotates %.1f%% of the pins, under %.0f%%" $coverage $coverage_min]
}

# Sum the power without the macros
# The design figure lists total, sequential, combinational, clock, macro and pad
# groups, each as internal, switching, leakage and total. OpenSTA adds them in
# single precision, so the sums are compared to a part in a thousand.
report_power
set groups [sta::design_power [sta::cmd_scene]]
if {[llength $groups] != 24} {
  check_fail "the design power has [llength $groups] values, expected 24"
}
set total [lindex $groups 3]
set cells [expr {[lindex $groups 7] + [lindex $groups 11] + [lindex $groups 15]}]
set macros [lindex $groups 19]
set pads [lindex $groups 23]
if {abs($total - $cells - $macros - $pads) > 1e-3 * $total} {
  check_fail "the power groups do not add up to the total"
}

# Check that every macro falls in the macro group
set macro_sum 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set power [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]]
    set macro_sum [expr {$macro_sum + [lindex $power 3]}]
  }
}
if {abs($macro_sum - $macros) > 1e-3 * max($macros, 1e-12)} {
  check_fail [format "the macro group holds %.4g W, the macros %.4g W" $macros $macro_sum]
}

puts [format "POWER standard_cells_mw %.6f total_mw %.6f macros_mw %.6f" \
  [expr {$cells * 1e3}] [expr {$total * 1e3}] [expr {$macros * 1e3}]]
puts [format "PASS %s: standard cells %.4f mW, macros %.4f mW, %.1f%% of pins annotated, at least %.0f%%" \
  $check_name [expr {$cells * 1e3}] [expr {$macros * 1e3}] $coverage $coverage_min]
