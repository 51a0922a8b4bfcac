# Mean clock arrival of one mode and corner

set database $::env(HANDOFF_ODB)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)
set output $::env(HANDOFF_OUTPUT)
puts "handoff: mean clock arrival of $mode at $corner from $database and $spef"

# Read this corner's views alone
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(HANDOFF_SRAM_VIEWS)/$sram.lib
}
read_db $database
read_spef $spef

# Read the mode's own constraints, port drivers included, with the tree propagated
# The SPEF is read again so that the SDC's port loads are annotated.
set ::clock_tree_built 1
source constraints/trk_$mode.sdc
read_spef $spef

# Write the arrival of each reference of the port budgets
# These are the clocks of the mode's at_mean_arrival calls. The arrival is taken
# midway between early and late with the derates of the constraints, as there.
set handle [open $output w]
foreach clock [list clk_core $host_clock] {
  set arrival [mean_clock_arrival $clock]
  if {![string is double -strict $arrival] || $arrival <= 0.0} {
    puts "handoff: FAIL no mean clock arrival for $clock in $mode at $corner"
    exit 1
  }
  puts $handle [format "%s %.3f" $clock $arrival]
  puts [format "handoff: mean arrival of %s at its registers %.3f ns" $clock $arrival]
}
close $handle
