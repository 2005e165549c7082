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
# At 0.60 the placement without pins diverged (GPL-0305) once the lanes
# shrank to their 59% outline. 0.55 diverged as well, 0.65 converged.
export PLACE_DENSITY        = 0.65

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
export TRUNK_BUFFER           = BUFx16f_ASAP7_75t_R
export TRUNK_SPACING          = 60
export TRUNK_LANE_STUB        = 3.0
export TRUNK_DELAY_BUFFER     = BUFx4_ASAP7_75t_R
export TRUNK_DELAY_STEP       = 30

# ============================================================================
# Routing and finishing
# ============================================================================

# The lane's layout is merged from its routed database. The kit's memories
# have abstracts only.
LANE_GDS ?= $(UCN_ROOT)/build/flow_lane/results/asap7/ucn_lane/base/6_final.gds
export ADDITIONAL_GDS  = $(LANE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Repair after global routing put wire buffers on nets that cross the
# lanes, where no row lies within the legalizer's reach (DPL-0036). Timing
# is repaired after the tree, and what global routing changes is read at
# sign-off.
export SKIP_INCREMENTAL_REPAIR = 1
