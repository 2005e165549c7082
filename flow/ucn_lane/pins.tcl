# ============================================================================
# pins.tcl  Lane signal pins on the spine edge
# ============================================================================

# Every signal pin is on the north edge, which faces the spine. The north
# row of lanes is mirrored about x at the top, so the order below holds for
# both rows. From west to east: the sample interface, which arrives from
# the west edge of the die, then control, tap bus and test pins, core_clk at
# the centre for the trunk branch, and the lane outputs for the lane-sum
# stage of the column.

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

proc lane_pin_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc lane_pin_span {from to} {
  upvar 1 width width
  return [format "top:%.3f-%.3f" [expr {$from * $width}] [expr {$to * $width}]]
}

# Clock pins
place_pin -pin_name adc_clk -layer M5 -location [list [expr {0.12 * $width}] $height] \
  -pin_size {0.024 0.192} -force_to_die_boundary
place_pin -pin_name core_clk -layer M5 -location [list [expr {0.50 * $width}] $height] \
  -pin_size {0.024 0.192} -force_to_die_boundary

# Sample interface, adc_clk
set_io_pin_constraint -pin_names [lane_pin_names {adc_rst sample_write}] -region [lane_pin_span 0.02 0.24]
set_io_pin_constraint -pin_names [lane_pin_names sample_data*] -region [lane_pin_span 0.02 0.24] -group -order

# Control, tap bus and test, core_clk
set_io_pin_constraint -pin_names [lane_pin_names {core_rst round_start round_first tap_write tap_swap sample_ready}] \
  -region [lane_pin_span 0.26 0.47]
set_io_pin_constraint -pin_names [lane_pin_names tap_addr*] -region [lane_pin_span 0.26 0.47] -group -order
set_io_pin_constraint -pin_names [lane_pin_names tap_data*] -region [lane_pin_span 0.26 0.47] -group -order
set_io_pin_constraint -pin_names [lane_pin_names {test_mode scan_en scan_in* scan_out*}] -region [lane_pin_span 0.26 0.47]

# Lane outputs, core_clk
set_io_pin_constraint -pin_names [lane_pin_names {lane_valid lane_first}] -region [lane_pin_span 0.53 0.98]
set_io_pin_constraint -pin_names [lane_pin_names lane_sum*] -region [lane_pin_span 0.53 0.98] -group -order
