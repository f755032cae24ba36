# ------------------------------------------------------------------
# tapcell.tcl
# Row cutting, taps and end caps
# ------------------------------------------------------------------

# Row pieces under 14 um in the macro channels would get no tap, so they
# are dropped and those channels hold no cells.
tapcell \
  -distance       25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width  14
