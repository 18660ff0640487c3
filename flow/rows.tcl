# Rows
# Rows stop one halo short of every macro, so no cell sits against a macro edge.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 10
