# ============================================================================
# global_place.tcl : scan stitch, then the pins placed again
# ============================================================================

source $::env(FLOW_DIR)/scan_stitch.tcl

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] isSpecial]} continue
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus PLACED
  }
}
