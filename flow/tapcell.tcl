# Rows and taps

# Cut the rows 10 um around every macro, which keeps logic off the macro edges,
# and place a tap every 14 um along each remaining row.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 10 -halo_width_y 10
