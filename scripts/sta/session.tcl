# Timing session for the project's own checks

# End the check with a failure and no figure
proc check_fail {message} {
  puts "FAIL $::check_name: $message"
  exit 1
}

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_fail "$name is not set"
  }
  return $::env($name)
}

proc existing_file {name} {
  set path [required_env $name]
  if {![file isfile $path]} {
    check_fail "$name names $path, which does not exist"
  }
  return $path
}

set database [existing_file STA_ODB]
set constraints [existing_file STA_SDC]
set corner [required_env STA_CORNER]

# Name the corner's Liberty and extraction rules
set corner_rc {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
foreach name [dict keys $corner_rc] {
  if {$corner eq [string range $name 0 1]} {
    set corner $name
  }
}
if {![dict exists $corner_rc $corner]} {
  check_fail "corner $corner is not one of [dict keys $corner_rc]"
}
set rc_corner [dict get $corner_rc $corner]
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_corner.calibre
set sram_libs {}
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  lappend sram_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
foreach path [concat $cell_lib $rc_rules $sram_libs] {
  if {![file isfile $path]} {
    check_fail "kit file $path does not exist"
  }
}

puts "$check_name: corner $corner, database $database, constraints $constraints"

# Read the views and the database
# The SRAMs have a typical view only, which serves every corner.
read_liberty $cell_lib
foreach path $sram_libs {
  read_liberty $path
}
if {[file extension $database] eq ".v"} {
  set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
  read_lef $platform/sky130_fd_sc_hd.tlef
  read_lef $platform/sky130_fd_sc_hd_merged.lef
  foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram.lef
  }
  read_verilog $database
  link_design trk
} else {
  read_db $database
}
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set placed 1
    break
  }
}

# Choose the parasitics
# An extracted SPEF is used when one is given, the corner's extraction when the
# database is routed, and placement estimates otherwise.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(STA_SPEF)] && $::env(STA_SPEF) ne ""} {
  set spef [existing_file STA_SPEF]
  set parasitics "SPEF $spef"
} elseif {$routed} {
  set work [file join [expr {[info exists ::env(STA_WORK)] ? $::env(STA_WORK) : "build/stachecks/work"}] $check_name]
  file mkdir $work
  set spef [file join $work $corner.spef]
  define_process_corner -ext_model_index 0 $rc_corner
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  set parasitics "extracted with the $rc_corner rules"
} elseif {$placed} {
  set spef ""
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  set parasitics "placement estimate, the platform's nominal RC"
} else {
  set spef ""
  set parasitics "none, the netlist is not placed"
}
proc load_parasitics {} {
  if {$::spef ne ""} {
    read_spef $::spef
  } elseif {$::placed} {
    estimate_parasitics -placement
  }
}
load_parasitics
puts "$check_name: parasitics: $parasitics"

# Decide whether the clocks are propagated
# A check may leave it to the database: the tree counts as built once the net at
# the clk_core root drives fewer than 100 pins.
if {![info exists tree_built]} {
  set tree_built 1
} elseif {$tree_built eq "auto"} {
  set root [$block findInst u_clocks.u_test_mux.u_nand_out]
  if {$root eq "NULL" || [$root findITerm Y] eq "NULL" || [[$root findITerm Y] getNet] eq "NULL"} {
    check_fail "the database has no clk_core root u_clocks.u_test_mux.u_nand_out/Y"
  }
  set tree_built [expr {[llength [[[$root findITerm Y] getNet] getITerms]] < 100}]
}
puts "$check_name: clocks [expr {$tree_built ? "propagated through the tree" : "ideal, no tree yet"}]"

# Read the mode's constraints
# The port budgets in the SDC are timed against the parasitics read before it, and
# the parasitics are read again after it so that its loads are annotated.
set ::clock_tree_built $tree_built
source $constraints
load_parasitics
foreach clock [all_clocks] {
  if {$tree_built && ![$clock is_propagated]} {
    check_fail "clock [get_name $clock] is not propagated after the SDC"
  }
}
if {[llength [get_clocks -quiet clk_core]] != 1} {
  check_fail "the SDC defines no clk_core"
}

