# Well taps and end caps

# Drop row pieces under 14 um beside a macro, which would get no tap
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 2 \
    -halo_width_y 2 \
    -row_min_width 14
