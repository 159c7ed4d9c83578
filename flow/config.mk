# ============================================================================
# config.mk : layout settings of csu for the ASAP7 flow
# ============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export FLOW_DIR
export PROJECT_DIR

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = csu
export DESIGN_NICKNAME = csu
export PLATFORM        = asap7
export FLOW_VARIANT    = base

export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/csu.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(PROJECT_DIR)/constraints/csu_func.sdc
export LAYOUT_SDC_FILE     = $(PROJECT_DIR)/constraints/csu_func.sdc

# The layout times shift paths too, so that they get hold repair. Sign-off
# holds scan_en and scan_mode by case analysis in each mode.
export LAYOUT_SCAN_FREE = 1

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export SRAM_CELLS = fakeram_256x64 fakeregfile_128x64 fakeram7_128x64 fakeram7_64x256
export SRAM_LIBS  = $(foreach cell,$(SRAM_CELLS),$(PLATFORM_DIR)/lib/NLDM/$(cell).lib)

export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(PLATFORM_DIR)/lef/$(cell).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# The fakeregfile has no layout, only its abstract
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Derived in the floorplan document (Ganzhou-CSU floorplan and power grid,
# sections 1 and 2)
export DIE_WIDTH     = 301.32
export DIE_HEIGHT    = 200.88
export CORE_MARGIN   = 2.16
export DIE_AREA      = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA     = $(CORE_MARGIN) $(CORE_MARGIN) \
                       $(shell awk 'BEGIN { print $(DIE_WIDTH) - $(CORE_MARGIN) }') \
                       $(shell awk 'BEGIN { print $(DIE_HEIGHT) - $(CORE_MARGIN) }')

export KEEPOUT_X_SHARE = 0.60
export KEEPOUT_Y_SHARE = 0.55
export KEEPOUT_SIZE    = 20.0

export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2

# Bump grid over the whole block, VDD at the first site
export BUMP_PITCH  = 50.0
export BUMP_OFFSET = 25.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.68
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl

# The last chain holds the apb_clk flops
export SCAN_CHAINS = 16

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# CTS_ARGS replaces the options that the variables above would give. The
# skew bound keeps every register on a port path within 30 ps of the mean
# arrival, as sign-off asks on ASAP7, and stops the tree spending skew on
# timing.
export CTS_MAX_SKEW           = 30
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list {$(CTS_BUF_LIST)} -max_skew $(CTS_MAX_SKEW)

# SRAM clock taps, ahead of the register mean (ps)
export CTS_SRAM_LEAD          = 40

export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 15
export TNS_END_PERCENT    = 100

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/eco.tcl
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final.tcl

# Margins of the repair on the routed layout (ps)
export ECO_SETUP_MARGIN      = 5
export ECO_HOLD_MARGIN       = 8

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
export NUM_CORES           ?= 4
export SKIP_REPORT_METRICS = 1
