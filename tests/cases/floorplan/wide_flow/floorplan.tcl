set halo 0.54
tapcell -distance 20 -halo_width_x $halo -halo_width_y $halo
