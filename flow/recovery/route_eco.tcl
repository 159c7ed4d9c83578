# ============================================================================
# route_eco.tcl : routed-layout repair, clock and port fixes, swaps
# ============================================================================

source $::env(PORT_POLICY_TCL)
source $::env(HOLD_POLICY_TCL)
source $::env(FLOW_DIR)/eco.tcl
source $::env(RECOVERY_DIR)/route_clean.tcl
source $::env(RECOVERY_DIR)/port_buffers.tcl
source $::env(RECOVERY_DIR)/clock_eco.tcl
# the clock step's repair may rebuild a port's cone again
source $::env(RECOVERY_DIR)/port_buffers.tcl
source $::env(RECOVERY_DIR)/vt_swap.tcl
