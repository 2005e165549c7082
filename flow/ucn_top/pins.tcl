# ============================================================================
# pins.tcl  Top pins by edge and interface
# ============================================================================

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]

proc top_pin_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  if {$names eq {}} {
    utl::error FLW 4 "No top port matches $patterns."
  }
  return [lsort -dictionary $names]
}

# Boxes of the placed instances of one master, in um
proc master_boxes {master_name} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $boxes
}

proc span {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

# ============================================================================
# Floorplan edges
# ============================================================================

# Lane columns, from the south row
set south_row {}
set spine_bottom 0
set spine_top 1e9
foreach box [master_boxes ucn_lane] {
  lassign $box x_min y_min x_max y_max
  if {$y_min < [ord::dbu_to_microns [$die dy]] / 2} {
    lappend south_row [list $x_min $x_max]
    set spine_bottom [expr {max($spine_bottom, $y_max)}]
  } else {
    set spine_top [expr {min($spine_top, $y_min)}]
  }
}
set south_row [lsort -real -index 0 $south_row]
set array_right [lindex $south_row end 1]

# Channels between lane columns, west to east
set channels {}
for {set column 0} {$column < 3} {incr column} {
  lappend channels [list [lindex $south_row $column 1] [lindex $south_row [expr {$column + 1}] 0]]
}

# Keep-out top and strip west edge from the placement blockage
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == 0 && [$box xMax] == [$die xMax]} {
    set keepout_top [ord::dbu_to_microns [$box yMax]]
    set strip_left [ord::dbu_to_microns [$box xMin]]
  }
}
if {![info exists keepout_top]} {
  utl::error FLW 5 "No keep-out blockage at the south-east corner."
}

set gram_bottom 1e9
foreach box [master_boxes fakeram7_64x256] {
  set gram_bottom [expr {min($gram_bottom, [lindex $box 1])}]
}

# ============================================================================
# South edge, in the channels under the lane array
# ============================================================================

# core_clk enters the centre channel, which carries the trunk to the root
# at the middle of the spine
lassign [lindex $channels 1] centre_left centre_right
place_pin -pin_name core_clk -layer M5 -location [list [expr {($centre_left + $centre_right) / 2}] 0] \
  -pin_size {0.024 0.192} -force_to_die_boundary

# The top's own chains are 64 to 79
set centre_pins [top_pin_names {adc_clk rst_core_n rst_adc_n rst_chain_rx_n rst_chain_tx_n \
  test_mode scan_en cfg_phase}]
for {set bit 64} {$bit < 80} {incr bit} {
  lappend centre_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set_io_pin_constraint -pin_names $centre_pins -region [span bottom $centre_left $centre_right]

# Lane chains leave by the channel next to their column: lanes 0, 1, 4
# and 5 west of the centre, lanes 2, 3, 6 and 7 east of it
foreach {channel lanes} {0 {0 1 4 5} 2 {2 3 6 7}} {
  set names {}
  foreach lane $lanes {
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
      lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
  lassign [lindex $channels $channel] left right
  set_io_pin_constraint -pin_names $names -region [span bottom $left $right]
}

# ============================================================================
# West edge, samples at the spine
# ============================================================================

set_io_pin_constraint -pin_names [top_pin_names {sample_valid*}] -region [span left $spine_bottom $spine_top]
set_io_pin_constraint -pin_names [top_pin_names {sample_data*}] -region [span left $spine_bottom $spine_top] \
  -group -order

# ============================================================================
# North edge, over the strip
# ============================================================================

# Estimates and registers over the gap between the Gram memories, where the
# Gram engine and the register unit stand. Pins over a memory pull their
# registers onto it, and global placement diverged pushing them off.
set gram_boxes [lsort -real -index 0 [master_boxes fakeram7_64x256]]
set gap_left  [lindex $gram_boxes 0 2]
set gap_right [lindex $gram_boxes 1 0]
set gap_middle [expr {($gap_left + $gap_right) / 2}]
set_io_pin_constraint -pin_names [top_pin_names {est_*}] -region [span top $gap_left $gap_middle]
set_io_pin_constraint -pin_names [top_pin_names {axi_*}] -region [span top $gap_middle $gap_right]

# ============================================================================
# East edge, link above the keep-out
# ============================================================================

# Receive pins beside the receive buffer, transmit pins above them. The
# register files stand against the edge, so their spans are left free.
# Pins keep four rows clear of the keep-out's edge, where its obstructions
# end
set link_bottom [expr {$keepout_top + 1.08}]
set link_middle [expr {($link_bottom + $gram_bottom) / 2}]
set_io_pin_constraint -pin_names [top_pin_names {chain_rx_clk link_rx_*}] \
  -region [span right $link_bottom $link_middle]
set_io_pin_constraint -pin_names [top_pin_names {chain_tx_clk link_tx_*}] \
  -region [span right $link_middle $gram_bottom]

set excluded {}
foreach box [master_boxes fakeregfile_64x64] {
  lappend excluded -exclude [span right [lindex $box 1] [lindex $box 3]]
}

# No pin under the keep-out's routing blockage
lappend excluded -exclude [span right 0 $link_bottom] -exclude [span bottom [expr {$strip_left - 1.08}] $die_width]
set ::env(PLACE_PINS_ARGS) $excluded

# ============================================================================
# Port buffers for the south pins
# ============================================================================

set ::channel_port_direction INPUT
source $::env(UCN_FLOW)/ucn_top/channel_ports.tcl
