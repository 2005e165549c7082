# ============================================================================
# floorplan.tcl  Top die size from the lane outline and strip units
# ============================================================================

# The die is sized before initialize_floorplan runs. Eight lanes stand in
# two rows of four with a spine between the rows. The east strip must hold
# the top units placed there at their local utilization, with the six
# memories and their halos, above the keep-out. The die keeps its 1.6:1
# ratio and grows in steps of two rows until the strip is large enough,
# and the height that the ratio adds goes to the spine.
#
#   strip logic   synthesized area of the strip units, flops at scan size,
#                 plus the growth that hold cells, tree and repair add
#   strip need    strip logic / utilization + memories with halos
#   die           W = 1.6 H, H from the lane array upward
#   strip         (W - edge - array - channel) x (H - edge - keep-out)
#   keep-out      10% of W x H across the strip's full width

set db [ord::get_db]
set block [ord::get_db_block]

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ============================================================================
# Strip units at synthesis
# ============================================================================

set scan_master  [$db findMaster SDFHx1_ASAP7_75t_R]
set plain_master [$db findMaster DFFHQNx1_ASAP7_75t_R]
set flop_growth  [expr {[master_area $scan_master] - [master_area $plain_master]}]

set units $::env(TOP_STRIP_UNITS)
set unit_area [dict create]
set unit_flops [dict create]
foreach unit $units {
  dict set unit_area $unit 0.0
  dict set unit_flops $unit 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set unit [lindex [split $name /] 0]
  if {![dict exists $unit_area $unit]} {
    continue
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + [master_area $master]}]
  if {[string match DFFHQNx* [$master getName]]} {
    dict incr unit_flops $unit
  }
}

set utilization [expr {$::env(TOP_STRIP_UTILIZATION) / 100.0}]
set growth [expr {1.0 + $::env(TOP_STRIP_GROWTH) / 100.0}]
set strip_logic 0.0
foreach unit $units {
  if {[dict get $unit_area $unit] == 0.0} {
    utl::error FLW 8 "Top sizing: no cell of unit $unit in the netlist."
  }
  set area [expr {$growth * ([dict get $unit_area $unit] + [dict get $unit_flops $unit] * $flop_growth)}]
  dict set unit_area $unit $area
  set strip_logic [expr {$strip_logic + $area}]
}

# ============================================================================
# Memories with their halos
# ============================================================================

set halo $::env(MACRO_ROWS_HALO_X)
set memory_area 0.0
set memory_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "ucn_lane"} {
    set width [expr {[ord::dbu_to_microns [$master getWidth]] + 2 * $halo}]
    set height [expr {[ord::dbu_to_microns [$master getHeight]] + 2 * $halo}]
    set memory_area [expr {$memory_area + $width * $height}]
    incr memory_count
  }
}
if {$memory_count != 6} {
  utl::error FLW 9 "Top sizing: $memory_count memories found, 6 expected."
}
set strip_need [expr {$strip_logic / $utilization + $memory_area}]

# ============================================================================
# Die
# ============================================================================

set lane [$db findMaster ucn_lane]
set gram [$db findMaster fakeram7_64x256]
set lane_width  [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]
set gram_width  [ord::dbu_to_microns [$gram getWidth]]

set channel  $::env(TOP_CHANNEL)
set edge     $::env(TOP_EDGE)
set aspect   $::env(TOP_ASPECT)
set keepout_share [expr {$::env(TOP_KEEPOUT_PERCENT) / 100.0}]
set gram_gap 19.0

set array_width [expr {4 * $lane_width + 3 * $channel}]
set strip_left  [expr {$edge + $array_width + $channel}]

# Rows are 0.27 um and sites 0.054 um
set die_height [expr {0.54 * ceil((2 * $lane_height + $::env(TOP_SPINE) + 2 * $edge) / 0.54)}]
set fits 0
for {set step 0} {$step < 400} {incr step} {
  set die_width [expr {0.054 * round($aspect * $die_height / 0.054)}]
  set strip_width [expr {$die_width - $edge - $strip_left}]
  set keepout_height [expr {0.27 * ceil($keepout_share * $die_width * $die_height / ($die_width - $strip_left) / 0.27)}]
  set strip_height [expr {$die_height - $edge - $keepout_height}]
  set strip_free [expr {$strip_width * $strip_height - $memory_area}]
  if {$strip_free >= $strip_logic / $utilization && $strip_width >= 2 * $gram_width + $gram_gap} {
    set fits 1
    break
  }
  set die_height [expr {$die_height + 0.54}]
}
if {!$fits} {
  utl::error FLW 13 "Top sizing: no die up to [format %.2f $die_height] um high holds the strip."
}
set spine [expr {$die_height - 2 * $edge - 2 * $lane_height}]

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $edge $edge [expr {$die_width - $edge}] [expr {$die_height - $edge}]]

puts "Top sizing"
foreach unit $units {
  puts [format "  %-20s %8.1f um2, %5d flops" $unit [dict get $unit_area $unit] [dict get $unit_flops $unit]]
}
puts [format "  growth allowance     %8.0f%%" $::env(TOP_STRIP_GROWTH)]
puts [format "  strip logic          %8.1f um2, %.1f um2 at %.0f%%" $strip_logic \
  [expr {$strip_logic / $utilization}] [expr {100 * $utilization}]]
puts [format "  memories with halos  %8.1f um2" $memory_area]
puts [format "  strip need           %8.1f um2" $strip_need]
puts [format "  lane outline         %8.2f x %.2f um" $lane_width $lane_height]
puts [format "  lane array           %8.2f x %.2f um, spine %.2f um" $array_width \
  [expr {2 * $lane_height + $spine}] $spine]
puts [format "  east strip           %8.2f x %.2f um above a keep-out %.2f um high" \
  $strip_width $strip_height $keepout_height]
puts [format "  strip free           %8.1f um2, logic at %.1f%%" $strip_free [expr {100 * $strip_logic / $strip_free}]]
puts [format "  die                  %8.2f x %.2f um, %.0f um2, %.3f:1" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
