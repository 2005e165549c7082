# ============================================================================
# post_cts.tcl  Balance, constraints on the built tree, repair
# ============================================================================

# Port budgets count from the mean clock arrival once the tree is built, so
# the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

source $::env(UCN_FLOW)/ucn_top/leaves.tcl
source $::env(UCN_FLOW)/ucn_top/balance.tcl
estimate_parasitics -placement

# Setup with the test pins at their functional values, as after placement,
# then hold with scan_en free so that shift paths are repaired too.
# test_mode stays low: with it free, cfg_clk takes both of its mux paths,
# and the early one without the divider makes hold misses on functional
# paths that no mode has. In shift the cfg_clk flops see the same trunk.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold
unset_case_analysis [get_ports test_mode]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
