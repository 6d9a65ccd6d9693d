# no taps on this kit; rows end at the SRAMs' keep-out
cut_rows -halo_width_x [lindex $::env(MACRO_PLACE_HALO) 0] -halo_width_y [lindex $::env(MACRO_PLACE_HALO) 1]
