# Rows are cut out under every macro and its halo, so no cell can sit there.
cut_rows -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM)
