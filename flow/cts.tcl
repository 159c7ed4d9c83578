# ============================================================================
# cts.tcl : clock wire estimate ahead of the tree
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 and above (19 ohm/um), so the stock figure overbuilds the tree
set_wire_rc -clock -layer M5
