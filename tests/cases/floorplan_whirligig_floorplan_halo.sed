# expect: cells in the halo of u_channel_1
s/-halo_width_x 2/-halo_width_x 20/
