# ============================================================================
# config.mk  Layout settings of btr_tile for the stock flow
# ============================================================================

export DESIGN_NAME     = btr_tile
export DESIGN_NICKNAME = btr_tile
export PLATFORM        = asap7

TILE_FLOW := $(ROOT)/flow/tile
COMMON    := $(ROOT)/flow/common

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
export VERILOG_FILES = $(TILE_NETLIST)
export SDC_FILE      = $(TILE_FLOW_SDC)
export FLOW_SDC      = $(TILE_FLOW_SDC)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export ASAP7_USE_VT   = RVT LVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
include $(TILE_SIZE_MK)

export PRE_FLOORPLAN_TCL  = $(COMMON)/dont_use.tcl
export FOOTPRINT_TCL      = $(TILE_FLOW)/floorplan.tcl
export PDN_TCL            = $(TILE_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(COMMON)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.70
export POST_GLOBAL_PLACE_TCL = $(COMMON)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(COMMON)/place_repair.tcl
export SCAN_CHAINS           = 4
export SCAN_CHAIN_LIMIT      = 1600

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON)/post_cts.tcl
# Flat timing of the top reads hold inside a block a few ps worse than the
# block alone, so 6 ps are kept in hand.
export HOLD_SLACK_MARGIN      = 6
export SETUP_SLACK_MARGIN     = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The route stage drops the slack margins, so the repair on the routed tile
# gets its own copies.
export POST_DETAIL_ROUTE_TCL = $(TILE_FLOW)/route_eco.tcl
export ROUTED_SETUP_MARGIN   = $(SETUP_SLACK_MARGIN)
export ROUTED_HOLD_MARGIN    = $(HOLD_SLACK_MARGIN)

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
export NUM_CORES = 4
