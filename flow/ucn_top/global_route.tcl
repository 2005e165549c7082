# ============================================================================
# global_route.tcl  Functional case for repair after global routing
# ============================================================================

# Repair after global routing works on setup and hold together. With
# scan_en free it spent itself on the scan enable's fanout into the lanes,
# which the shift mode times at 10 ns, and with test_mode free cfg_clk takes
# both mux paths and shows hold misses that no mode has. Both are held at
# their functional values here, and shift-mode hold is repaired by the ECO
# stage on the routed database.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
