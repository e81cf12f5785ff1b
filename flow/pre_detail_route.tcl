# Antenna repair after detailed route places diodes, and a conb_1 that abuts
# some cells (o21ai_0, and3_1) breaks npc.2, so it keeps one site free on
# each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
