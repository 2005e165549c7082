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

# Signal ports only, because a constraint on a supply port upsets the placer
proc lane_pin_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

proc lane_pin_span {from to} {
  upvar 1 width width
  return [format "top:%.3f-%.3f" [expr {$from * $width}] [expr {$to * $width}]]
}

# Clock pins
place_pin -pin_name adc_clk -layer M5 -location [list [expr {0.02 * $width}] $height] \
  -pin_size {0.024 0.192} -force_to_die_boundary
place_pin -pin_name core_clk -layer M5 -location [list [expr {0.50 * $width}] $height] \
  -pin_size {0.024 0.192} -force_to_die_boundary

# Sample interface, adc_clk, in one ordered group beside its clock
set_io_pin_constraint -pin_names [concat {adc_rst sample_write} [lane_pin_names sample_data*]] \
  -region [lane_pin_span 0.04 0.24] -group -order

# Tap bus, core_clk
set_io_pin_constraint -pin_names [lane_pin_names tap_addr*] -region [lane_pin_span 0.26 0.47] -group -order
set_io_pin_constraint -pin_names [lane_pin_names tap_data*] -region [lane_pin_span 0.26 0.47] -group -order

# Lane outputs, core_clk
set_io_pin_constraint -pin_names [lane_pin_names {lane_valid lane_first}] -region [lane_pin_span 0.53 0.98]
set_io_pin_constraint -pin_names [lane_pin_names lane_sum*] -region [lane_pin_span 0.53 0.98] -group -order

# Control and test, and any port not named above
set grouped [lane_pin_names {adc_clk core_clk adc_rst sample_write sample_data* tap_addr* tap_data* lane_valid lane_first lane_sum*}]
set control {}
foreach name [lane_pin_names *] {
  if {$name ni $grouped} {
    lappend control $name
  }
}
set_io_pin_constraint -pin_names $control -region [lane_pin_span 0.26 0.47]
