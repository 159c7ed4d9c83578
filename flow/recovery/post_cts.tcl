# ============================================================================
# post_cts.tcl : scan chains by clock leaf, then release 1.1's taps and repair
# ============================================================================

source $::env(RECOVERY_DIR)/scan_order.tcl
source $::env(RECOVERY_DIR)/hold_classes.tcl
source $::env(PORT_POLICY_TCL)
source $::env(HOLD_POLICY_TCL)

# The release hook places the SRAM taps and then repairs. The chains are
# put in leaf order just ahead of that repair, so that the taps see the
# tree as built and the repair sees the new links.
rename repair_timing_helper release_repair_timing_helper

proc repair_timing_helper {args} {
  order_scan_chains
  detailed_placement
  estimate_parasitics -placement
  report_hold_classes ordered
  release_repair_timing_helper {*}$args
  report_hold_classes repaired
}

source $::env(FLOW_DIR)/post_cts.tcl
