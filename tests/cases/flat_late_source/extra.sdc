# ============================================================================
# extra.sdc  core_clk source latency beyond the insertion limit
# ============================================================================

set_clock_latency -source 400 [get_clocks core_clk]
