# ============================================================================
# flow.sdc  Lane partition constraints, ps and fF
# ============================================================================

# The mode files set sdc_mode to func or shift before sourcing this file.
# Read alone, as the flow does, scan_en and test_mode stay free so that
# repair sees functional and shift paths together.
if {![info exists ::sdc_mode]} {
  set ::sdc_mode flow
}
set shift [expr {$::sdc_mode eq "shift"}]

# ============================================================================
# Clocks
# ============================================================================

if {$shift} {
  set core_period 10000
  set adc_period  10000
} else {
  set core_period 1000
  set adc_period  8138
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name adc_clk  -period $adc_period  [get_ports adc_clk]

# Uncertainty is 3% of each period for setup, rounded up to 0.1 ps, and
# 8 ps for hold
set_clock_uncertainty -setup [expr {ceil(0.3 * $core_period) / 10.0}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $adc_period) / 10.0}]  [get_clocks adc_clk]
set_clock_uncertainty -hold  8 [get_clocks {core_clk adc_clk}]

# ============================================================================
# Derates
# ============================================================================

# On-chip variation of 5% on cells and nets, clock and data alike
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
# Test mode
# ============================================================================

# func: scan shift and test bypasses off
if {$::sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# shift: every flop takes its scan input
if {$shift} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================

# Every lane input, the clock pins too, is driven by a spine repeater or
# register of the top, modelled as BUFx4. Every output sees one spine cell
# input and about 20 um of wire, 4 fF together.
# The timing views leave the driver out, because write_timing_model would
# add its delay to every arc and the top would count it twice.
if {![info exists ::sdc_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

# core_clk interface
# Inputs leave top registers on the spine, and the tap bus runs the width of
# the lane array. 400 ps covers clock-to-Q, 300 um of repeated wire and the
# tap bus fanout to eight lanes. Outputs feed the lane-sum stage, whose
# 19-bit three-input add and the schedule's ready AND take 500 ps.
set core_inputs [get_ports {core_rst tap_rst round_start round_first tap_write tap_addr* tap_data* tap_swap}]
set core_outputs [get_ports {sample_ready lane_sum* lane_valid lane_first}]
set core_reference [at_mean_arrival core_clk]

set_input_delay  {*}$core_reference -max 400 $core_inputs
set_input_delay  {*}$core_reference -min 0   $core_inputs
set_output_delay {*}$core_reference -max 500 $core_outputs
set_output_delay {*}$core_reference -min 0   $core_outputs

# adc_clk interface
# Samples come from the top's input registers at the west edge and cross the
# array on the spine, about 3 ns of the 8.1 ns period.
set adc_inputs [get_ports {adc_rst sample_write sample_data*}]
set adc_reference [at_mean_arrival adc_clk]

set_input_delay {*}$adc_reference -max 3000 $adc_inputs
set_input_delay {*}$adc_reference -min 0    $adc_inputs

# Test interface
# Chains 0 to 6 shift on core_clk and chain 7 on adc_clk
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_budget [expr {0.4 * $core_period}]

set_input_delay  {*}$core_reference -max $scan_budget $core_scan_in
set_input_delay  {*}$core_reference -min 0            $core_scan_in
set_output_delay {*}$core_reference -max $scan_budget $core_scan_out
set_output_delay {*}$core_reference -min 0            $core_scan_out
set_input_delay  {*}$adc_reference  -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$adc_reference  -min 0            [get_ports {scan_in[7]}]
set_output_delay {*}$adc_reference  -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$adc_reference  -min 0            [get_ports {scan_out[7]}]

# Free test pins reach flops of both clocks, so they are timed in each
if {$::sdc_mode eq "flow"} {
  set test_inputs [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_reference -max 400 $test_inputs
  set_input_delay {*}$core_reference -min 0   $test_inputs
  set_input_delay {*}$adc_reference  -max 400 $test_inputs -add_delay
  set_input_delay {*}$adc_reference  -min 0   $test_inputs -add_delay
  # Each flop takes the test pins in its own clock, so the copy timed
  # against the other clock is cut
  set_false_path -from [get_clocks core_clk] -through $test_inputs -to [get_clocks adc_clk]
  # As above, for the adc_clk copy into core_clk flops
  set_false_path -from [get_clocks adc_clk] -through $test_inputs -to [get_clocks core_clk]
}

# ============================================================================
# Sample FIFO crossings
# ============================================================================

# Gray write pointer into core_clk. Bounded to one core period, without
# clock latency, so that at most one bit changes inside the capture window.
set_max_delay 1000 -ignore_clock_latency \
  -from [get_cells u_fifo/u_write_pointer/gray*] \
  -to [get_cells u_fifo/u_write_pointer_sync/meta*]
# The synchronizer resolves the hold side
set_false_path -hold \
  -from [get_cells u_fifo/u_write_pointer/gray*] \
  -to [get_cells u_fifo/u_write_pointer_sync/meta*]

# Gray read pointer into adc_clk, bounded as the write pointer
set_max_delay 1000 -ignore_clock_latency \
  -from [get_cells u_fifo/u_read_pointer/gray*] \
  -to [get_cells u_fifo/u_read_pointer_sync/meta*]
# The synchronizer resolves the hold side
set_false_path -hold \
  -from [get_cells u_fifo/u_read_pointer/gray*] \
  -to [get_cells u_fifo/u_read_pointer_sync/meta*]

# FIFO entries are read in core_clk. An entry is written at least two core
# cycles before its pointer is seen, so one period bounds the read.
set_max_delay 1000 -ignore_clock_latency \
  -from [get_cells u_fifo/entry*] \
  -to [get_clocks core_clk]
# Held stable while the pointer crosses
set_false_path -hold \
  -from [get_cells u_fifo/entry*] \
  -to [get_clocks core_clk]

# A later read of this file alone is the flow's again
unset -nocomplain ::sdc_mode ::sdc_view
