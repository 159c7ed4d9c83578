# ============================================================================
# pins_hold.tcl : release 1.1's pins held through pin placement
# ============================================================================

# The placement stage places every pin again by its nets. The pins are
# marked FIRM for that step, which the pin placer leaves alone, and placed
# again after global placement (global_place.tcl).
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] isSpecial]} continue
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
