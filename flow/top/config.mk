# ============================================================================
# config.mk  Layout settings of btr_top for the stock flow
# ============================================================================

export DESIGN_NAME     = btr_top
export DESIGN_NICKNAME = btr_top
export PLATFORM        = asap7

TOP_FLOW := $(ROOT)/flow/top
COMMON   := $(ROOT)/flow/common

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
export VERILOG_FILES = $(TOP_NETLIST)
export SDC_FILE      = $(TOP_FLOW_SDC)
export FLOW_SDC      = $(TOP_FLOW_SDC)

# Tiles and SRAMs are placed from their abstracts
export ADDITIONAL_LEFS = $(TOP_TILE_LEF) $(PLATFORM_DIR)/lef/fakeram7_256x34.lef

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export ASAP7_USE_VT   = RVT LVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_TILE_SLOW_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_TILE_FAST_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The floorplan script sets the die from the tile abstract, so the
# utilization here only seeds the stock floorplan step.
export CORE_UTILIZATION   = 5
export CORE_ASPECT_RATIO  = 1
export CORE_MARGIN        = 0
export FOOTPRINT_TCL      = $(TOP_FLOW)/floorplan.tcl
export PDN_TCL            = $(TOP_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(COMMON)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0

export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.27

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(COMMON)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(COMMON)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/capture_hold.tcl
export SCAN_CHAINS           = 4
export SCAN_CHAIN_LIMIT      = 1600

# About 9,700 clk scan flops do not fit three chains, so runs cut from the
# tails of the own chains follow the 32 tile chains, whose longest holds
# 1,419 flops (tile scan stitch). Each own chain sweeps its strip once,
# because sweeps per clock gate branch left hops of a third of the die on
# the scan inputs, and its ports move to its ends.
export SCAN_TILE_CHAIN_FLOPS = 1419
export SCAN_BY_BRANCH        = 0
export SCAN_PORTS_AT_ENDS    = 1
export CAPTURE_HOLD_MARGIN   = 10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export PRE_CTS_TCL            = $(TOP_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
# The cross-strip paths read about 60 ps worse at global routing than on the
# placed tree, so the tree stage repairs to a setup margin.
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 40

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The route stage drops the slack margins, so the repair on the routed top
# gets its own copies. Sign-off's extraction read routed paths up to 19 ps
# worse in setup and 13 ps worse in hold than the flow's own (run record
# 16), so the routed repair aims that far above zero, and a routed top meets
# timing in the flow only with those margins left.
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_eco.tcl
export ROUTED_SETUP_MARGIN   = 20
export ROUTED_HOLD_MARGIN    = 13

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
# The kit ships no layout of its SRAM, and the platform lets its cell stay
# empty in the merge. The flow's own drop analysis stops on the M8 and M9
# straps, which the platform gives no resistance, and is left to sign-off.
# The platform has no metal fill rules, so no fill is inserted.
export USE_FILL          = 0
export ADDITIONAL_GDS    = $(TOP_TILE_GDS)
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
export NUM_CORES           = 8
export SKIP_REPORT_METRICS = 0
