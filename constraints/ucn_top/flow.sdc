# ============================================================================
# flow.sdc  Block top constraints, ps and fF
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
  set core_period  10000
  set adc_period   10000
  set chain_period 10000
} else {
  set core_period  1000
  set adc_period   8138
  set chain_period 2560
}

create_clock -name core_clk     -period $core_period  [get_ports core_clk]
create_clock -name adc_clk      -period $adc_period   [get_ports adc_clk]
create_clock -name chain_rx_clk -period $chain_period [get_ports chain_rx_clk]
create_clock -name chain_tx_clk -period $chain_period [get_ports chain_tx_clk]

# cfg_clk is defined on the bypass mux after the divider flop, because a
# generated clock on the flop's own output stops the tree builder. In shift
# the mux passes core_clk, so the clock is combinational there.
set cfg_root [get_pins u_root_cluster/u_cfg_mux/u_mux/Y]
if {$shift} {
  create_generated_clock -name cfg_clk -source [get_ports core_clk] -combinational $cfg_root
} else {
  create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 $cfg_root
}

# Uncertainty is 3% of each period for setup, rounded up to 0.1 ps, and
# 8 ps for hold
set cfg_period [expr {$shift ? $core_period : 2 * $core_period}]
foreach {clock period} [list core_clk $core_period cfg_clk $cfg_period adc_clk $adc_period \
                             chain_rx_clk $chain_period chain_tx_clk $chain_period] {
  set_clock_uncertainty -setup [expr {ceil(0.3 * $period) / 10.0}] [get_clocks $clock]
  set_clock_uncertainty -hold  8 [get_clocks $clock]
}

# ============================================================================
# Derates
# ============================================================================

# On-chip variation of 5% on cells and nets, clock and data alike
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The kit's memories have a typical view only, so they take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# ============================================================================
# Test mode
# ============================================================================

# func: divider in use, gates follow their enables, scan shift off
if {$::sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# shift: divider bypassed, every flop takes its scan input. OpenSTA passes no
# clock through an ICG whose SE is held at 1, so the case is set on the
# cfg_clk mux and not on test_mode, whose gate SE pins stay free.
if {$shift} {
  set_case_analysis 1 [get_pins u_root_cluster/u_cfg_mux/u_mux/A2]
  set_case_analysis 0 [get_pins u_root_cluster/u_cfg_mux/u_mux/B2]
  set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================

# Every input, the clock pins too, is driven by a neighbouring block's
# output buffer, modelled as BUFx4. Outputs see a neighbour's input register
# and about 50 um of wire, 10 fF together.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

# The flow repairs hold at the input ports against a budget 25 ps tighter
# than the modes' (min input delay -25 ps in place of 0). The port budgets
# count from the mean arrival of the built tree, and once routed the clock
# of the estimate registers came up to 20 ps later than the tree's estimate
# had it (run top_route_3: hold -20.6 ps at FF on est_data), which the
# flow's placement parasitics do not see. The sign-off modes keep 0.
set port_hold [expr {$::sdc_mode eq "flow" ? -25 : 0}]

set core_reference [at_mean_arrival core_clk]
set cfg_reference  [at_mean_arrival cfg_clk]
set adc_reference  [at_mean_arrival adc_clk]
set rx_reference   [at_mean_arrival chain_rx_clk]
set tx_reference   [at_mean_arrival chain_tx_clk]

# Samples, west edge
set_input_delay {*}$adc_reference -max 3600 [get_ports {sample_data* sample_valid*}]
set_input_delay {*}$adc_reference -min $port_hold    [get_ports {sample_data* sample_valid*}]

# Link, east edge
set_input_delay  {*}$rx_reference -max 1000 [get_ports link_rx_*]
set_input_delay  {*}$rx_reference -min $port_hold    [get_ports link_rx_*]
set_output_delay {*}$tx_reference -max 1000 [get_ports link_tx_*]
set_output_delay {*}$tx_reference -min 0    [get_ports link_tx_*]

# Registers, north edge
set axi_inputs  [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]

set_input_delay  {*}$cfg_reference -max 1100 $axi_inputs
set_input_delay  {*}$cfg_reference -min $port_hold    $axi_inputs
set_output_delay {*}$cfg_reference -max 1000 $axi_outputs
set_output_delay {*}$cfg_reference -min 0    $axi_outputs

# Estimates, north edge
set_input_delay  {*}$core_reference -max 450 [get_ports {est_data* est_valid est_last}]
set_input_delay  {*}$core_reference -min $port_hold   [get_ports {est_data* est_valid est_last}]
set_output_delay {*}$core_reference -max 450 [get_ports est_ready]
set_output_delay {*}$core_reference -min 0   [get_ports est_ready]

# Divider phase, south edge
set_output_delay {*}$core_reference -max 500 [get_ports cfg_phase]
set_output_delay {*}$core_reference -min 0   [get_ports cfg_phase]

# Scan, south edge
# Chain 8i+7 of each lane shifts on adc_clk, every other lane chain on
# core_clk. The top's own chains 64 to 75 and 76 (cfg_clk, which is core_clk
# in shift) count from core_clk, 77 from adc_clk and 78 and 79 from the link
# clocks.
set scan_references [dict create 77 $adc_reference 78 $rx_reference 79 $tx_reference]
for {set lane 0} {$lane < 8} {incr lane} {
  dict set scan_references [expr {8 * $lane + 7}] $adc_reference
}
# Scan data have no meaning outside shift, where each port keeps 40% of the
# 10 ns period. In the functional mode the lane chains' ports reach the
# lanes' first scan flops with no top register between, so they keep 10%.
set scan_budget [expr {$shift ? 0.4 * $core_period : 0.1 * $core_period}]
for {set chain 0} {$chain < 80} {incr chain} {
  set reference [expr {[dict exists $scan_references $chain] ? [dict get $scan_references $chain] : $core_reference}]
  set_input_delay  {*}$reference -max $scan_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$reference -min $port_hold            [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$reference -max $scan_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$reference -min 0            [get_ports "scan_out\[$chain\]"]
}

# Free test pins reach flops of every clock, so they are timed in each
if {$::sdc_mode eq "flow"} {
  set test_inputs [get_ports {scan_en test_mode}]
  set primary_clocks {core_clk adc_clk chain_rx_clk chain_tx_clk}
  foreach reference [list $core_reference $adc_reference $rx_reference $tx_reference] {
    set_input_delay {*}$reference -max 400 $test_inputs -add_delay
    set_input_delay {*}$reference -min 0   $test_inputs -add_delay
  }
  foreach launch $primary_clocks {
    foreach capture [concat $primary_clocks cfg_clk] {
      if {$launch ne $capture && "$launch $capture" ne "core_clk cfg_clk"} {
        # Each flop takes the test pins in its own clock, cfg_clk flops in
        # core_clk's, so the copies timed against the other clocks are cut
        set_false_path -from [get_clocks $launch] -through $test_inputs -to [get_clocks $capture]
      }
    }
  }
}

# In shift test_mode is left free, so that the regional gates keep their
# clocks. It then reaches only core_clk endpoints, the gates' SE pins and
# the cfg_phase flop, and keeps the flow's 400 ps against core_clk.
if {$shift} {
  set_input_delay {*}$core_reference -max 400 [get_ports test_mode]
  set_input_delay {*}$core_reference -min 0   [get_ports test_mode]
}

# ============================================================================
# Resets
# ============================================================================

# Raw resets are asynchronous and reach only the reset synchronizers and the
# divider flop. The input delay only gives them a start. Their release is
# bounded to 2 ns, the longest repeated wire across the die, far inside the
# shortest reset pulse of 50 ns.
set raw_resets [get_ports {rst_core_n rst_adc_n rst_chain_rx_n rst_chain_tx_n}]
set_input_delay -clock core_clk 0 $raw_resets
set_max_delay 2000 -ignore_clock_latency -from [get_ports {rst_core_n rst_adc_n rst_chain_rx_n rst_chain_tx_n}]
# The synchronizers take the release a cycle late at worst
set_false_path -hold -from [get_ports {rst_core_n rst_adc_n rst_chain_rx_n rst_chain_tx_n}]

# The first cfg_clk edge must come no later than the core_clk edge that
# releases core_rst, or the core_clk side reads cfg_clk registers that still
# hold values from before the reset. The divider therefore takes the release
# within 500 ps, so it sees it less than a core period after the core_clk
# synchronizer even with the synchronizer's later clock. Flat timing reports
# the difference at each corner.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_cells u_root_cluster/divide*]

# ============================================================================
# Crossings
# ============================================================================

# Synchronizer inputs are bounded to one core period without clock latency,
# so a Gray pointer changes at most one bit inside the capture window. The
# hold side is resolved by the synchronizer and is cut for each.

# Uplink window into the slot writer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_slot_writer/u_window_sync/meta*]
# Synchronized, no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_slot_writer/u_window_sync/meta*]

# Writer busy, marker and error toggles into the schedule
set_max_delay 1000 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_cells u_schedule/u_writer_sync/meta*]
# Synchronized, no hold check
set_false_path -hold -from [get_clocks adc_clk] -to [get_cells u_schedule/u_writer_sync/meta*]

# Write-side resets of the adc and receive domains into core_clk, taken
# only to find whether each side has been reset since the core reset
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {adc_clk chain_rx_clk}] -to [get_cells u_write_rst_sync/meta*]
# Synchronized, no hold check
set_false_path -hold -from [get_clocks {adc_clk chain_rx_clk}] -to [get_cells u_write_rst_sync/meta*]

# Receive buffer write pointer and drop toggle into core_clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks chain_rx_clk] \
  -to [get_cells {u_chain_path/u_link_rx/u_write_pointer_sync/meta* u_chain_path/u_link_rx/u_drop_sync/meta*}]
# Synchronized, no hold check
set_false_path -hold -from [get_clocks chain_rx_clk] \
  -to [get_cells {u_chain_path/u_link_rx/u_write_pointer_sync/meta* u_chain_path/u_link_rx/u_drop_sync/meta*}]

# Receive buffer retire pointer into chain_rx_clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_chain_path/u_link_rx/u_retire_pointer_sync/meta*]
# Synchronized, no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_chain_path/u_link_rx/u_retire_pointer_sync/meta*]

# Transmit ring write pointers into chain_tx_clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_chain_path/u_link_tx/u_write_pointer_sync/meta*]
# Synchronized, no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_chain_path/u_link_tx/u_write_pointer_sync/meta*]

# Transmit ring read pointers into core_clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks chain_tx_clk] -to [get_cells u_chain_path/u_link_tx/u_read_pointer_sync/meta*]
# Synchronized, no hold check
set_false_path -hold -from [get_clocks chain_tx_clk] -to [get_cells u_chain_path/u_link_tx/u_read_pointer_sync/meta*]

# Framing tags are written a full pointer crossing before they are read, so
# one core period bounds them as it bounds the pointers.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_chain_path/u_link_rx/tag*] -to [get_clocks core_clk]
# Held while the pointer crosses
set_false_path -hold -from [get_cells u_chain_path/u_link_rx/tag*] -to [get_clocks core_clk]

# Transmit tags, bounded as the receive tags
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_chain_path/u_link_tx/ps_first* u_chain_path/u_link_tx/gram_tag*}] \
  -to [get_clocks chain_tx_clk]
# Held while the pointer crosses
set_false_path -hold -from [get_cells {u_chain_path/u_link_tx/ps_first* u_chain_path/u_link_tx/gram_tag*}] \
  -to [get_clocks chain_tx_clk]

# Lane enables change only with the window closed, and the schedule's copy of
# the slot length only in the cycle after the window opens, with the writer
# idle. Both are taken in adc_clk when the synchronized window rises, more
# than 15 ns later, so they are bounded as the window itself.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] \
  -to [get_cells {u_slot_writer/slot_lanes* u_slot_writer/slot_length*}]
# Stable at the capturing edge
set_false_path -hold -from [get_clocks core_clk] \
  -to [get_cells {u_slot_writer/slot_lanes* u_slot_writer/slot_length*}]

# ============================================================================
# Register interface
# ============================================================================

# The AXI reset qualifier is a core_clk flop that rises only on a core edge
# that is also a cfg_clk edge (enabled by cfg_phase), so its paths into
# cfg_clk and the AXI handshake outputs have a whole cfg_clk period. It falls
# at any edge only when core reset asserts, when no transfer is accepted. The
# testbench fails when an AXI output changes at a core_clk edge that is not a
# cfg_clk edge, which covers this exception.
set_multicycle_path 2 -setup -start -from [get_cells u_registers/qualifier*] -to [get_clocks cfg_clk]
# Hold stays on the launch edge before, as for a single-cycle path
set_multicycle_path 1 -hold -start -from [get_cells u_registers/qualifier*] -to [get_clocks cfg_clk]

# A later read of this file alone is the flow's again
unset ::sdc_mode
