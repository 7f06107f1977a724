# =============================================================================
# tapcell.tcl
# Row cutting around macros, endcaps and taps
# =============================================================================

# Row pieces narrower than ROW_MIN_WIDTH (the SRAM pin gaps) are dropped,
# because they are too short to hold a tap and would be left without one.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(ROW_MIN_WIDTH)
