tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)
