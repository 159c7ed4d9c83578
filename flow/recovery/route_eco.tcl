# ============================================================================
# route_eco.tcl : routed-layout repair, then threshold swaps
# ============================================================================

source $::env(HOLD_POLICY_TCL)
source $::env(FLOW_DIR)/eco.tcl
source $::env(RECOVERY_DIR)/vt_swap.tcl
