# keep a site free on each side of a tie cell, because conb_1 beside o21ai_0 or and3_1 breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
