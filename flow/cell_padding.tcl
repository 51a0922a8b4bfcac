# Cell padding

# Keep a site free on each side of every tie cell, because conb_1 next to some
# cells (o21ai_0, and3_1) breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
