# ============================================================================
# config.mk : layout settings of csu release 1.2, power and area recovery
# ============================================================================

# Release 1.1's settings, with the changes below
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

RECOVERY_DIR := $(FLOW_DIR)/recovery
export RECOVERY_DIR

export FLOW_VARIANT        = recovery

# The pins stand where release 1.1 has them, so that the parent keeps its
# abstract. Placed by the netlist, as release 1.1's were, they moved with
# the new placement (route-rel12), and the placement stage places them
# again unless they are held (route-rel13).
export FOOTPRINT_TCL         = $(RECOVERY_DIR)/pins_release11.tcl
export PRE_IO_PLACEMENT_TCL  = $(RECOVERY_DIR)/pins_hold.tcl
export POST_GLOBAL_PLACE_TCL = $(RECOVERY_DIR)/global_place.tcl

# Each port keeps its own buffer through placement and every repair: on
# route-rel13 the timing-driven placement took out the one behind ras_ready
export PORT_POLICY_TCL                  = $(PROJECT_DIR)/tools/port_policy.tcl
export PRE_GLOBAL_PLACE_TCL             = $(PORT_POLICY_TCL)
export PRE_RESIZE_TCL                   = $(PORT_POLICY_TCL)
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PORT_POLICY_TCL)
# The rule is seen to last on the routed layout (port_buffers.tcl), where a
# port without one gets this buffer, as the placement stage gave release 1.1
export PORT_BUFFER_CELL                 = BUFx3_ASAP7_75t_SL
export SYNTH_NETLIST_FILES = $(WORK_HOME)/../recovery/synth/csu.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The chains are put in clock-leaf order before the hold repair
export POST_CTS_TCL = $(RECOVERY_DIR)/post_cts.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Derived in the recovery record: release 1.1 kept 15 ps on top of the
# constraints' 8 ps hold uncertainty after the tree and 8 ps on the routed
# layout, where its flow and sign-off read hold within 0.1 ps of each other
export HOLD_SLACK_MARGIN = 5
export ECO_HOLD_MARGIN   = 3

# Hold repair mends the ends that miss the margin and pads no others
export HOLD_POLICY_TCL       = $(PROJECT_DIR)/tools/hold_policy.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(RECOVERY_DIR)/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(RECOVERY_DIR)/route_eco.tcl

# Late clock leaves on the routed layout (clock_eco.tcl): a leaf whose
# registers come more than this many ps after the register mean, derates
# included, is brought forward, in at most this many rounds
export CLOCK_ECO_LATE_PS = 25
export CLOCK_ECO_ROUNDS  = 3
# a late leaf on a clock gate that no move up brings within the bound is
# split in two if it drives at least this many registers
export CLOCK_ECO_SPLIT_MIN = 12

# ----------------------------------------------------------------------------
# Threshold swaps on the routed layout
# ----------------------------------------------------------------------------
# Cells with slack to spare move to a slower flavour: from, to, least slack
# in ps. A swapped cell keeps the margin, and a step may lower the worst
# slack to the margin, or to the slack that the swaps found, less the
# allowance.
export VT_SWAP_MARGIN    = 5
export VT_SWAP_ALLOWANCE = 1
export VT_SWAP_STEPS     = SL R 150 SL L 60 L R 100 SL L 30 L R 50 SL L 15
# A swapped cell whose nets' slew comes above this, in ps, goes back: the
# cells' limit is 320 ps at the slow corner
export VT_SWAP_SLEW_PS   = 300
