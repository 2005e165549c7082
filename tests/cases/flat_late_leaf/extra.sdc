# ============================================================================
# extra.sdc  One slow core_clk leaf buffer in the lane
# ============================================================================

# About 120 ps more at the registers of one leaf, which breaks both skew
# limits
set_timing_derate -late 4.0 -cell_delay [lindex [get_cells clkbuf_leaf_*_core_clk] 0]
