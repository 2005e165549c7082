# ============================================================================
# extra.sdc  Uncertainty that no path of the lane can meet
# ============================================================================

set_clock_uncertainty -setup 9000 [get_clocks {core_clk adc_clk}]
set_clock_uncertainty -hold  500  [get_clocks {core_clk adc_clk}]
