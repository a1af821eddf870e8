# Rows stop short of the macros, so their pins keep room for access and the read registers.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
