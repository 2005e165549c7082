# ============================================================================
# config.mk  Lane partition flow settings
# ============================================================================

UCN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UCN_FLOW := $(UCN_ROOT)/flow

export DESIGN_NAME     = ucn_lane
export DESIGN_NICKNAME = ucn_lane
export PLATFORM        = asap7

# ============================================================================
# Synthesis
# ============================================================================

export VERILOG_FILES = $(UCN_ROOT)/rtl/ucn_pkg.sv \
                       $(UCN_ROOT)/rtl/ucn_lane.sv \
                       $(UCN_ROOT)/rtl/ucn_sample_fifo.sv \
                       $(UCN_ROOT)/rtl/ucn_tap_bank.sv \
                       $(UCN_ROOT)/rtl/ucn_filter.sv \
                       $(UCN_ROOT)/rtl/ucn_complex_mult.sv \
                       $(UCN_ROOT)/rtl/ucn_csa_tree.sv \
                       $(UCN_ROOT)/rtl/ucn_gray_pointer.sv \
                       $(UCN_ROOT)/rtl/ucn_sync.sv
export SDC_FILE      = $(UCN_ROOT)/constraints/ucn_lane/flow.sdc

export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER                 = WC

# Keep every module so that SDC and scan names follow the RTL hierarchy
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map (FAx1, HAxp5) is slower than ABC's own adders at
# 1 GHz, so adders are left to ABC.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0

# Constants are carried into the kept modules. Without this the Booth rows'
# zero bits stay as full adders with a tied input in every CSA tree, about
# 1,000 constant pins and a tie cell for each.
export SYNTH_OPT_HIER = 1

# RVT gives flops and clock buffers. SLVT is left to later repair only.
export ASAP7_USE_VT = RVT LVT

# ============================================================================
# Corners
# ============================================================================

export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES)

# Hold is closed 10 ps past zero because flat timing at the top reads hold
# inside a lane 4 to 6 ps worse than the lane alone.
export HOLD_SLACK_MARGIN = 10

# The platform estimates clock wires at 51 ohm/um, which put the routed
# tree's mean arrival 28 ps late and its spread 11 ps wide at SS. M5's
# figure came within 19 ps and 2 ps, so the tree and the repair after it
# use that figure.
export LAYER_PARASITICS_FILE = $(UCN_FLOW)/ucn_lane/parasitics.tcl

# ============================================================================
# Floorplan
# ============================================================================

# Die size comes from the synthesized area in the PRE hook. The sizing rule
# is kept beside it.
export PRE_FLOORPLAN_TCL  = $(UCN_FLOW)/ucn_lane/floorplan.tcl

# The synthesis buffers are all removed at the floorplan, so that the
# area that sizes the lane is the area that is placed. Without this the
# floorplan's repair took out about 100 um2 of them and the lane started at
# 55.6% against the 58% it was sized for.
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(UCN_FLOW)/common/scan_swap.tcl
export LANE_UTILIZATION   = 58
export LANE_ASPECT        = 1.724

export PDN_TCL           = $(UCN_FLOW)/ucn_lane/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ============================================================================
# Placement
# ============================================================================

export PRE_IO_PLACEMENT_TCL  = $(UCN_FLOW)/ucn_lane/pins.tcl
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export PLACE_DENSITY         = 0.68
export POST_GLOBAL_PLACE_TCL = $(UCN_FLOW)/common/supplies.tcl

# Chains are stitched by location before the pins are placed. Chains 0 to 6
# shift on core_clk and chain 7 on adc_clk, as the constraints assume.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(UCN_FLOW)/common/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS             = core_clk core_clk core_clk core_clk core_clk core_clk core_clk adc_clk
export SCAN_PIN_EDGE                 = north

# ============================================================================
# Clock tree
# ============================================================================

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built. The stock repair after the tree is skipped, and the hook
# reads the constraints again and repairs against them.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(UCN_FLOW)/ucn_lane/cts_repair.tcl
export LANE_TIMING_SDC        = $(UCN_ROOT)/constraints/ucn_lane/flow.sdc
