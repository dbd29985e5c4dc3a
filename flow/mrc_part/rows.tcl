# rows stop 6 um short of every strip
cut_rows -halo_width_x 6.0 -halo_width_y 6.0
