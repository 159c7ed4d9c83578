# ============================================================================
# tapcell.tcl : row cuts at the SRAMs, taps and end caps
# ============================================================================

# Taps every 20 um keep each cell well within 30 um of one, also in the short
# rows beside the SRAMs and the keep-out
tapcell \
  -distance       20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
