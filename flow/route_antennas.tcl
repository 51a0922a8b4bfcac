# Antenna repair after global route

# Repair with a margin, because the SRAM inputs' gate areas come from the flow's
# run-time LEF copy and a repair that ends at the ratio leaves no room for the
# detailed router's own wires.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
