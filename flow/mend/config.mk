# ============================================================================
# config.mk : layout settings of csu release 1.4
# ============================================================================

# Release 1.3's settings and hooks, on the netlist of the mended RTL
include $(dir $(lastword $(MAKEFILE_LIST)))../gating/config.mk

export FLOW_VARIANT        = mend
export SYNTH_NETLIST_FILES = $(WORK_HOME)/../mend/synth/csu.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------
# Release 1.3's routed steps, with the constraints read again ahead of the
# threshold swaps
export MEND_DIR              = $(FLOW_DIR)/mend
export POST_DETAIL_ROUTE_TCL = $(MEND_DIR)/route_eco.tcl
