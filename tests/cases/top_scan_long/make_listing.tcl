#!/usr/bin/env tclsh
# ============================================================================
# make_listing.tcl  Chain listing whose adc_clk chain holds 501 flops
# ============================================================================

set handle [open [lindex $argv 0] w]
puts $handle "# Scan chains of ucn_top, shifted on the rising edge with scan_en high"
foreach {index clock count} {64 core_clk 4 65 adc_clk 501 66 chain_rx_clk 2} {
  puts $handle "chain $index scan_in\[$index\] scan_out\[$index\] $clock $count [expr {$count % 2}]"
  for {set position 0} {$position < $count} {incr position} {
    puts $handle [format "flop %4d %d u_%s/state_q\[%d\]" $position [expr {$position % 2}] $clock $position]
  }
}
close $handle
