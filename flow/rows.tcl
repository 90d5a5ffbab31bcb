# Rows stop short of the macros; the kit needs no tap cells

cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 10
