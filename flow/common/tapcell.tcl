# Taps and end caps

# Rows are cut around the macros by the keep-out, which becomes the macros'
# halo. Taps go in every row at the pitch below, staggered between rows, which
# keeps every cell well within the kit's 30 um from a tap on both wells.
set tap_pitch 25

tapcell \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -distance $tap_pitch \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
