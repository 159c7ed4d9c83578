# ============================================================================
# route_eco.tcl : release 1.3's routed steps, port budgets read again
# ============================================================================

source $::env(PORT_POLICY_TCL)
source $::env(HOLD_POLICY_TCL)
source $::env(FLOW_DIR)/eco.tcl
source $::env(RECOVERY_DIR)/route_clean.tcl
source $::env(RECOVERY_DIR)/port_buffers.tcl
source $::env(RECOVERY_DIR)/clock_eco.tcl
# the clock step's repair may rebuild a port's cone again
source $::env(RECOVERY_DIR)/port_buffers.tcl

# Port budgets count from the register nearest the mean clock arrival, and
# routing and the clock step move that mean. Sign-off picks the register on
# the final layout, so the constraints are read again before the swaps,
# which then keep their margin against the budgets that sign-off sees.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)

source $::env(RECOVERY_DIR)/vt_swap.tcl
source $::env(GATING_DIR)/hold_guard.tcl
source $::env(GATING_DIR)/clock_bound.tcl
