# ============================================================================
# global_route.tcl  Trunk trim, then the functional case for repair
# ============================================================================

# Trunk trim
# The tree step's own estimates read the groups that it left unpadded up to
# 44 ps later than a new session does on the same database (run clean_1:
# trunk_chain_8 459.4 ps against 415.6 ps, trunk_chain_10 455.7 against
# 411.9 ps), and those taps then held the earliest top registers once
# routed. Here the groups are measured again on the tree step's database,
# and a group still short of the lanes by more than half a delay buffer
# gets the rest. Hold is repaired on those estimates with scan_en free, as
# in the tree step.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set ::balance_trim 1
source $::env(UCN_FLOW)/ucn_top/balance.tcl
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
set_case_analysis 0 [get_ports test_mode]
repair_timing_helper -hold
unset_case_analysis [get_ports test_mode]
detailed_placement
check_placement -verbose

# Functional case
# Repair after global routing works on setup and hold together. With
# scan_en free it spent itself on the scan enable's fanout into the lanes,
# which the shift mode times at 10 ns, and with test_mode free cfg_clk takes
# both mux paths and shows hold misses that no mode has. Both are held at
# their functional values here, and shift-mode hold is repaired by the ECO
# stage on the routed database.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
