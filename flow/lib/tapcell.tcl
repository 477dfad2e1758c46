# Taps and end caps

# The checkerboard at 25 um keeps every cell within 25 um of a tap on each of
# its wells, under the kit's 30 um. End caps tap the short rows beside macros.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
