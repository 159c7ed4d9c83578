# ============================================================================
# route_eco.tcl : release 1.1's repair on the routed layout
# ============================================================================

source $::env(HOLD_POLICY_TCL)
source $::env(FLOW_DIR)/eco.tcl
