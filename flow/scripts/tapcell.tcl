# Taps and end caps

# Cut the rows around the banks with a small halo for their pins and supply
# vias, and give every row piece taps at both ends, so that rows in the
# channels between banks get taps too
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
