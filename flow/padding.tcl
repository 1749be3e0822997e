# conb_1 next to some cells (o21ai_0, and3_1) breaks npc.2, so keep a site free on both sides
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
