# ROWS
# The kit has no tap or end cells. Rows are cut under each macro and its
# keep-out, so no cell lands in the halo.
cut_rows -halo_width_x $::env(RIM_HALO) -halo_width_y $::env(RIM_HALO)
