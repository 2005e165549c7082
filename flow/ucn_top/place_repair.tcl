# ============================================================================
# place_repair.tcl  Functional setup repair after global placement
# ============================================================================

# Output buffers of the south pins to the spine end of their channels
set ::channel_port_direction OUTPUT
source $::env(UCN_FLOW)/ucn_top/channel_ports.tcl

# Root cluster released for legalization
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_root_cluster/* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# The flow's constraints leave scan_en and test_mode free so that shift paths
# get hold repair later. Setup repair here holds them at their functional
# values, or it would spend itself on the scan enable's fanout, which the
# shift mode times at 10 ns.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

estimate_parasitics -placement
puts [format "core_clk setup before repair: WNS %.1f ps" [worst_slack -max]]
# Repair runs only on a miss, because it also works through endpoints
# that pass
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0
  estimate_parasitics -placement
  puts [format "core_clk setup after repair: WNS %.1f ps" [worst_slack -max]]
}

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

source $::env(UCN_FLOW)/ucn_top/regions.tcl
