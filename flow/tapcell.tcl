# Well taps and end caps

# Cut the rows around each macro by its halo and tap every row at 25 um, so no cell is more than
# 12.5 um from a tap, inside the platform's limit, in the short rows of the pin channels too
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
