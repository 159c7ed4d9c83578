# ============================================================================
# global_route.tcl : the repair policies of the global-route stage
# ============================================================================

source $::env(PORT_POLICY_TCL)
source $::env(HOLD_POLICY_TCL)
