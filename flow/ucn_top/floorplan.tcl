# ============================================================================
# floorplan.tcl  Top die size from the lane outline
# ============================================================================

# The die is sized before initialize_floorplan runs. Eight lanes stand in
# two rows of four with a spine between the rows, and the east strip takes
# whatever the 1.6:1 outline leaves beside the array.
#
#   lane array    4 W + 3 channels  by  2 H + spine
#   die height    array height + 2 edges
#   die width     1.6 x die height
#   strip         die width - edge - array width - channel
#
# The strip must hold both Gram memories side by side with the planned gap
# between their pin edges. If it cannot, the die is widened to fit them and
# the height that the aspect ratio adds goes to the spine.

set db [ord::get_db]
set lane [$db findMaster ucn_lane]
set gram [$db findMaster fakeram7_64x256]

set lane_width  [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]
set gram_width  [ord::dbu_to_microns [$gram getWidth]]

set channel $::env(TOP_CHANNEL)
set spine   $::env(TOP_SPINE)
set edge    $::env(TOP_EDGE)
set aspect  $::env(TOP_ASPECT)
set gram_gap 19.0

# Lane array
set array_width  [expr {4 * $lane_width + 3 * $channel}]
set array_height [expr {2 * $lane_height + $spine}]

# Die from the array height
set die_height [expr {$array_height + 2 * $edge}]
set die_width  [expr {$aspect * $die_height}]
set strip [expr {$die_width - $edge - $array_width - $channel}]

# Widen for the Gram memories if needed
set strip_needed [expr {2 * $gram_width + $gram_gap + $edge}]
if {$strip < $strip_needed} {
  set die_width [expr {$edge + $array_width + $channel + $strip_needed}]
  set die_height [expr {$die_width / $aspect}]
}

# Rows are 0.27 um and sites 0.054 um. The spine takes the rounding.
set die_height [expr {0.54 * ceil($die_height / 0.54)}]
set die_width  [expr {0.054 * round($aspect * $die_height / 0.054)}]
set spine      [expr {$die_height - 2 * $edge - 2 * $lane_height}]
set strip      [expr {$die_width - $edge - $array_width - $channel}]

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $edge $edge [expr {$die_width - $edge}] [expr {$die_height - $edge}]]

puts "Top sizing"
puts [format "  lane outline        %8.2f x %.2f um" $lane_width $lane_height]
puts [format "  channel, spine      %8.2f, %.2f um" $channel $spine]
puts [format "  lane array          %8.2f x %.2f um" $array_width $array_height]
puts [format "  east strip          %8.2f um wide (Gram pair needs %.2f)" $strip $strip_needed]
puts [format "  die                 %8.2f x %.2f um, %.0f um2, %.3f:1" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
