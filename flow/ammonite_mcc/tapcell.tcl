# Taps and row ends

# Rows keep a margin of one micron from the partitions, which leaves the
# column channels about ten microns of rows.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 1.0 \
  -halo_width_y 1.0
