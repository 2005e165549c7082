# ============================================================================
# config.mk  Top level flow settings
# ============================================================================

UCN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UCN_FLOW := $(UCN_ROOT)/flow

export DESIGN_NAME     = ucn_top
export DESIGN_NICKNAME = ucn_top
export PLATFORM        = asap7

# ============================================================================
# Hardened lane and kit macros
# ============================================================================

# The lane views are written by generate_abstract from the lane database
# (see top.mk). LANE_VIEW is passed in by make.
LANE_VIEW ?= $(UCN_ROOT)/build/flow_top/lane_view/results/asap7/ucn_lane/base

KIT_MACROS    = fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64
KIT_MACRO_LIB = $(foreach macro,$(KIT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS = $(LANE_VIEW)/ucn_lane.lef \
                         $(foreach macro,$(KIT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(LANE_VIEW)/ucn_lane_slow.lib $(KIT_MACRO_LIB)

# ============================================================================
# Synthesis
# ============================================================================

# ucn_lane is read from its Liberty view, so the flow blackboxes its RTL.
# The macro models under macros/ are for simulation only.
export VERILOG_FILES = $(UCN_ROOT)/rtl/ucn_pkg.sv \
                       $(filter-out %/ucn_pkg.sv,$(sort $(wildcard $(UCN_ROOT)/rtl/ucn_*.sv)))
TOP_SDC             ?= $(UCN_ROOT)/constraints/ucn_top/flow.sdc
export SDC_FILE      = $(TOP_SDC)

export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER                 = WC

export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0

export ASAP7_USE_VT = RVT LVT

# ============================================================================
# Corners
# ============================================================================

# The kit macros have one typical view, which stands in at both corners
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(LANE_VIEW)/ucn_lane_slow.lib $(KIT_MACRO_LIB)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(LANE_VIEW)/ucn_lane_fast.lib $(KIT_MACRO_LIB)
export HOLD_SLACK_MARGIN = 10

# ============================================================================
# Floorplan
# ============================================================================

# Die size from the lane outline, in the PRE hook
export PRE_FLOORPLAN_TCL   = $(UCN_FLOW)/ucn_top/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(UCN_FLOW)/common/scan_swap.tcl
export TOP_CHANNEL         = 12.0
export TOP_SPINE           = 32.4
export TOP_EDGE            = 2.16
export TOP_ASPECT          = 1.6
export TOP_KEEPOUT_PERCENT = 10

# Units placed in the east strip and their local utilization there. The
# register unit, schedule and tap loader stand at the spine's east end by
# the tap store. The growth allows for hold cells at the memory inputs,
# tree buffers and repair, about 15% in the first routed top.
export TOP_STRIP_UNITS       = u_gram_engine u_chain_path
export TOP_STRIP_UTILIZATION = 58
export TOP_STRIP_GROWTH      = 15

# Lanes, memories and the keep-out
export MACRO_PLACEMENT_TCL = $(UCN_FLOW)/ucn_top/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# Width of the hand-placed root cluster, in um
export TOP_ROOT_WIDTH = 8.64

export PDN_TCL           = $(UCN_FLOW)/ucn_top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ============================================================================
# Placement
# ============================================================================

export PRE_IO_PLACEMENT_TCL = $(UCN_FLOW)/ucn_top/pins.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(UCN_FLOW)/ucn_top/root_cluster.tcl
export UCN_FLOW
export POST_GLOBAL_PLACE_TCL = $(UCN_FLOW)/ucn_top/place_repair.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5
# The strip is planned at 58% and is walled in by its memories, the
# keep-out and the blocked channels, so it cannot shed cells to the spine.
# A target density at or just above its fill (0.55, 0.60) diverged at
# about 15% overflow, and 0.68 converged.
export PLACE_DENSITY        = 0.68

# Global placement stops at 10% overflow, which can leave a cell over a
# memory whose sides face a blocked channel, 29 um from the nearest row. The
# legalizer's default reach is 27 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {60 40}

# The top's own chains follow the lanes' 64 on ports 64 to 79: twelve on
# core_clk, then one each on cfg_clk, adc_clk and the two link clocks, as
# the constraints assume.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(UCN_FLOW)/common/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS             = core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk \
                                       core_clk core_clk core_clk core_clk cfg_clk adc_clk chain_rx_clk chain_tx_clk
export SCAN_PIN_EDGE                 = south

# ============================================================================
# Clock trunk and trees
# ============================================================================

export PRE_CTS_TCL            = $(UCN_FLOW)/ucn_top/trunk.tcl
export POST_CTS_TCL           = $(UCN_FLOW)/ucn_top/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC
export TRUNK_BUFFER           = BUFx16f_ASAP7_75t_L
export TRUNK_LANE_BUFFER      = BUFx16f_ASAP7_75t_R
export TRUNK_REGION_GATE      = ICGx5_ASAP7_75t_L
export TRUNK_TREE_BUFFERS     = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export TRUNK_SPACING          = 130
export TRUNK_TAP_RADIUS       = 20
export TRUNK_TAP_SIZE         = 400
export TRUNK_DELAY_BUFFER     = BUFx4_ASAP7_75t_R
export TRUNK_DELAY_STEP       = 30
# Sizes that the last buffer of the divider bypass line may take, so that
# the bypass leg ends within a few picoseconds of the divider's output
export TRUNK_BYPASS_BUFFERS   = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R \
                                BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
export TRUNK_LEAF_LIMIT       = 10

# ============================================================================
# Routing and finishing
# ============================================================================

# The lane's layout is merged from its routed database. The kit's memories
# have abstracts only.
LANE_GDS ?= $(UCN_ROOT)/build/flow_lane/results/asap7/ucn_lane/base/6_final.gds
export ADDITIONAL_GDS  = $(LANE_GDS)
export GDS_ALLOW_EMPTY = fake.*

export PRE_GLOBAL_ROUTE_TCL = $(UCN_FLOW)/ucn_top/global_route.tcl
