# Port constraints of one mode

set mode $::env(HANDOFF_MODE)
set output $::env(HANDOFF_OUTPUT)
set corners $::env(HANDOFF_CORNERS)
set arrival_dir $::env(HANDOFF_ARRIVALS)
set layout $::env(HANDOFF_ODB)
set root [pwd]
set ::clock_tree_built 1
set records {}

# Object queries return tagged names
proc objects {kind query arguments} {
  if {[llength $arguments] != 1 || [string match -* [lindex $arguments 0]]} {
    error "port_sdc: $query with options ($arguments) is not handled"
  }
  set tagged {}
  foreach name [lindex $arguments 0] {
    lappend tagged [list @$kind $name]
  }
  return $tagged
}
proc get_ports {args} { objects port get_ports $args }
proc get_pins {args} { objects pin get_pins $args }
proc get_clocks {args} { objects clock get_clocks $args }
proc get_lib_cells {args} { objects lib_cell get_lib_cells $args }
proc all_clocks {} { return [list [list @all_clocks *]] }
proc current_design {} { return [list [list @design *]] }

# Keep bus subscripts such as scan_out[*] as the timer does
rename unknown tcl_unknown
proc unknown {args} {
  if {[llength $args] == 1 && [regexp {^(\*|[0-9]+)$} [lindex $args 0]]} {
    return "\[[lindex $args 0]\]"
  }
  uplevel 1 [list tcl_unknown {*}$args]
}

# Record every SDC command with the place it came from
# The commands are recorded instead of run, so that the port file keeps exactly
# the clocks, budgets, drivers and loads of the mode's own files.
proc record {command arguments} {
  set frame [info frame -2]
  set place {}
  if {[dict exists $frame file] && [dict exists $frame line]} {
    set place [list [dict get $frame file] [dict get $frame line]]
  }
  lappend ::records [list $command $arguments $place]
}
set commands {
  create_clock create_generated_clock set_case_analysis set_propagated_clock
  set_clock_uncertainty set_timing_derate set_max_transition set_driving_cell
  set_load set_input_delay set_output_delay set_max_delay set_false_path
}
foreach command $commands {
  proc $command {args} "record $command \$args"
}

# Mark port budgets that count from the mean clock arrival
proc at_mean_arrival {clock} {
  return [list -clock [list [list @mean $clock]]]
}

# Source the project's files and skip the sign-off helper, which needs a design
rename source tcl_source
proc source {path} {
  if {$path eq "/opt/signoff/sdc.tcl"} {
    return
  }
  if {![string match constraints/* $path]} {
    error "port_sdc: source of $path is not handled"
  }
  uplevel #0 [list tcl_source [file join $::root $path]]
}
source constraints/trk_$mode.sdc
puts "port_sdc: recorded [llength $records] commands from constraints/trk_$mode.sdc"

# Read the mean arrivals of each corner
set references {}
foreach corner $corners {
  set path [file join $arrival_dir trk_${mode}_$corner.arrival]
  set handle [open $path]
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line clock value
    if {![string is double -strict $value]} {
      error "port_sdc: unparsed line '$line' in $path"
    }
    dict set references $clock $corner $value
  }
  close $handle
}

# Find the port clock of each clock name
proc option_value {arguments option} {
  return [lindex $arguments [expr {[lsearch -exact $arguments $option] + 1}]]
}
set port_clock {}
set clock_at_port {}
foreach entry $records {
  lassign $entry command arguments
  if {$command eq "create_clock"} {
    set name [option_value $arguments -name]
    dict set port_clock $name $name
    dict set clock_at_port [lindex $arguments end 0 1] $name
  }
}
foreach entry $records {
  lassign $entry command arguments
  if {$command eq "create_generated_clock"} {
    set name [option_value $arguments -name]
    set source [lindex [option_value $arguments -source] 0 1]
    if {![dict exists $clock_at_port $source]} {
      error "port_sdc: no clock at $source, the source of $name"
    }
    dict set port_clock $name [dict get $clock_at_port $source]
  }
}

# Name each reference by its role in the SDC
proc reference_variable {clock} {
  return [expr {$clock eq "clk_core" ? "core_arrival" : "host_arrival"}]
}

# Tell tagged objects from plain words
proc is_objects {argument} {
  if {![llength $argument]} {
    return 0
  }
  foreach item $argument {
    if {[llength $item] != 2 || ![string match @* [lindex $item 0]]} {
      return 0
    }
  }
  return 1
}

# Write tagged objects as a query, or "inner" for what the port file leaves out
proc write_objects {argument} {
  set kinds [lsort -unique [lmap item $argument {lindex $item 0}]]
  if {[llength $kinds] != 1} {
    error "port_sdc: mixed objects $argument"
  }
  set names [lmap item $argument {lindex $item 1}]
  set list [expr {[llength $names] == 1 ? [lindex $names 0] : "{$names}"}]
  switch [lindex $kinds 0] {
    @port { return "\[get_ports $list\]" }
    @clock {
      set clocks [lsort -unique [lmap name $names {dict get $::port_clock $name}]]
      return "\[get_clocks [expr {[llength $clocks] == 1 ? $clocks : "{$clocks}"}]\]"
    }
    @all_clocks { return {[all_clocks]} }
    @design { return {[current_design]} }
    default { return inner }
  }
}

# Keep what the block's ports need
# What names a pin or a library cell inside the block is left out, and so are
# the exceptions between clocks, whose paths lie inside the block.
set kept {}
set left_out 0
foreach entry $records {
  lassign $entry command arguments place
  set kinds {}
  foreach argument $arguments {
    if {[is_objects $argument]} {
      foreach item $argument {
        dict set kinds [lindex $item 0] 1
      }
    }
  }
  set inner [expr {[dict exists $kinds @pin] || [dict exists $kinds @lib_cell]}]
  if {$command eq "create_generated_clock" || $inner} {
    incr left_out
    continue
  }
  if {$command in {set_max_delay set_false_path} && ![dict exists $kinds @port]} {
    incr left_out
    continue
  }

  # Rewrite the budgets against the port clock
  set words [list $command]
  set reference {}
  set value_index {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {[is_objects $argument] && [lindex $argument 0 0] eq "@mean"} {
      set reference [lindex $argument 0 1]
      lappend words [dict get $port_clock $reference]
    } elseif {[is_objects $argument]} {
      lappend words [write_objects $argument]
    } elseif {$argument in {-max -min} && $command in {set_input_delay set_output_delay}} {
      lappend words $argument
      incr index
      lappend words [lindex $arguments $index]
      set value_index [expr {[llength $words] - 1}]
    } else {
      lappend words $argument
    }
  }
  if {$reference ne "" && $value_index eq ""} {
    error "port_sdc: $command against the mean arrival of $reference has no -max or -min value"
  }
  if {$reference ne ""} {
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    set value [lindex $words $value_index]
    lset words $value_index "\[expr {$value $sign \$[reference_variable $reference]}\]"
  }
  lappend kept [list [join $words] $place]
}

# Take the comments of a command's paragraph, up to the command, from its file
proc comments_above {place} {
  if {![llength $place]} {
    return {}
  }
  lassign $place path line
  if {![info exists ::file_lines($path)]} {
    set handle [open $path]
    set ::file_lines($path) [split [read $handle] \n]
    close $handle
  }
  set comments {}
  for {set number [expr {$line - 2}]} {$number >= 0} {incr number -1} {
    set text [string trim [lindex $::file_lines($path) $number]]
    if {$text eq ""} {
      break
    }
    if {[string match #* $text]} {
      set comments [linsert $comments 0 [list $path:$number $text]]
    }
  }
  return $comments
}

# Write the file
set handle [open $output w]
puts $handle "# Port constraints of trk, $mode mode"
puts $handle "# Generated by scripts/handoff/port_sdc.tcl from constraints/trk_$mode.sdc and"
puts $handle "# the mean clock arrivals of [file tail $layout]."
puts $handle ""
puts $handle "# Choose the corner of the mean clock arrivals"
puts $handle "# The budgets count from the mean clock arrival at the block's registers, which"
puts $handle "# lies this long after the edge at the clock port (ns, with the 5% derates)."
puts $handle "if {!\[info exists trk_corner\]} {"
puts $handle "  set trk_corner [lindex $corners 0]"
puts $handle "}"
foreach clock [dict keys $references] {
  puts $handle "set [reference_variable $clock] \[dict get {[dict get $references $clock]} \$trk_corner\]"
}
set written {}
foreach entry $kept {
  lassign $entry line place
  set block {}
  foreach comment [comments_above $place] {
    lassign $comment key text
    if {![dict exists $written $key]} {
      dict set written $key 1
      lappend block $text
    }
  }
  if {[llength $block]} {
    puts $handle ""
    puts $handle [join $block \n]
  }
  puts $handle $line
}
close $handle
puts "port_sdc: wrote $output, [llength $kept] commands kept and $left_out left out"
