# ============================================================================
# macros.tcl  Lane array, strip memories and keep-out
# ============================================================================

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

# Instances of one master, in name order
proc top_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {$found eq {}} {
    utl::error FLW 2 "No instance of $master_name in the netlist."
  }
  return [lsort -dictionary $found]
}

# Rows that cross a box keep only their parts outside it
proc cut_rows {x_min y_min x_max y_max} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [dbu $y_max] || [$box yMax] <= [dbu $y_min] \
        || [$box xMax] <= [dbu $x_min] || [$box xMin] >= [dbu $x_max]} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set site_width [$site getWidth]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    set west_sites [expr {([dbu $x_min] - [$box xMin]) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orientation HORIZONTAL \
        $west_sites $site_width
    }
    set east_start [expr {$site_width * int(ceil(double([dbu $x_max] - [$box xMin]) / $site_width)) + [$box xMin]}]
    set east_sites [expr {([$box xMax] - $east_start) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orientation HORIZONTAL \
        $east_sites $site_width
    }
  }
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# place_macro puts the pins on tracks, which can move a macro by part of a
# pitch. The macro is stepped back toward the side given (-1 or 1 in x and
# y, 0 for either) until it no longer passes the requested point.
proc place_fixed {name x y orientation {toward_x -1} {toward_y -1}} {
  set inst [[ord::get_db_block] findInst $name]
  set request_x $x
  set request_y $y
  for {set attempt 0} {$attempt < 8} {incr attempt} {
    $inst setPlacementStatus NONE
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set beyond_x [expr {$toward_x * ([um [$box xMin]] - $request_x)}]
    set beyond_y [expr {$toward_y * ([um [$box yMin]] - $request_y)}]
    if {$beyond_x >= -1e-6 && $beyond_y >= -1e-6} {
      break
    }
    if {$attempt == 7} {
      utl::error FLW 7 "No track position for $name at or beyond $request_x $request_y."
    }
    if {$beyond_x < 0} {
      set x [expr {$x + $toward_x * 0.024}]
    }
    if {$beyond_y < 0} {
      set y [expr {$y + $toward_y * 0.024}]
    }
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-42s %-18s %8.3f %8.3f  %s" $name [[$inst getMaster] getName] \
    [um [$box xMin]] [um [$box yMin]] $orientation]
  return $box
}

set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set channel     $::env(TOP_CHANNEL)
set halo        $::env(MACRO_ROWS_HALO_X)

puts "Macro placement"

# ============================================================================
# Lane array
# ============================================================================

# Column k holds lane k in the south row and lane k+4 in the north row. The
# north row is mirrored about x, so every lane's pin edge faces the spine.
lassign [master_size ucn_lane] lane_width lane_height
set spine [expr {$core_top - $core_bottom - 2 * $lane_height}]
set north_row [expr {$core_bottom + $lane_height + $spine}]

# Each column starts one channel east of the last, so that snapping to
# tracks never widens a channel
set column_left [dict create 0 $core_left]
foreach name [top_instances ucn_lane] {
  regexp {(\d+)$} $name -> index
  set column [expr {$index % 4}]
  if {![dict exists $column_left $column]} {
    dict set column_left $column [expr {$previous_right + $channel}]
  }
  set x [dict get $column_left $column]
  if {$index < 4} {
    set box [place_fixed $name $x $core_bottom R0 -1 1]
  } else {
    set box [place_fixed $name $x $north_row MX -1 -1]
  }
  dict set column_left $column [um [$box xMin]]
  set previous_right [um [$box xMax]]
}
set array_right $previous_right

set spine_bottom [expr {$core_bottom + $lane_height}]
set spine_middle [expr {$spine_bottom + $spine / 2}]

# ============================================================================
# Keep-out
# ============================================================================

# The strip starts one channel east of the lane array. The keep-out fills
# its south end from the die edge, with no cells and no wires on M1 to M7.
set strip_left [expr {$array_right + $channel}]
set keepout_width [expr {$die_width - $strip_left}]
set keepout_area [expr {$::env(TOP_KEEPOUT_PERCENT) / 100.0 * $die_width * $die_height}]
set keepout_height [expr {0.27 * ceil($keepout_area / $keepout_width / 0.27)}]

set keepout [list [dbu $strip_left] 0 [dbu $die_width] [dbu $keepout_height]]
odb::dbBlockage_create $block {*}$keepout

# The first row above the keep-out has its rail on the keep-out's edge. The
# layer obstructions stop half a row short of that edge, so the rail keeps
# its vias to the grid.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set obstruction_top [expr {$keepout_height - $row_height / 2}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [dbu $strip_left] 0 [dbu $die_width] [dbu $obstruction_top]
}

# Rows end at the keep-out, so that no tap or endcap lands inside it
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [dbu $keepout_height] || [$box xMax] <= [dbu $strip_left]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orientation [$row getOrient]
  set sites [expr {int(floor(($strip_left - [um [$box xMin]]) / $site_width + 1e-6))}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orientation HORIZONTAL \
    $sites [dbu $site_width]
}

puts [format "  keep-out %.2f x %.2f um at %.2f 0, %.1f%% of the die, obstructions to %.3f um" \
  $keepout_width $keepout_height $strip_left \
  [expr {100.0 * $keepout_width * $keepout_height / ($die_width * $die_height)}] $obstruction_top]
if {$keepout_height > $spine_bottom} {
  utl::warn FLW 3 "Keep-out reaches the spine, so the trunk cannot pass above it."
}

# ============================================================================
# East strip
# ============================================================================

# Every kit memory has its signal pins on its west edge (R0), or on its
# east edge when mirrored (MY). Both keep M4 pins and supply bars
# horizontal.

# Gram memories at the north edge, pins facing each other across the Gram
# engine
lassign [master_size fakeram7_64x256] gram_width gram_height
lassign [top_instances fakeram7_64x256] gram_west gram_east
set gram_bottom [expr {$core_top - $gram_height}]
place_fixed $gram_west $strip_left $gram_bottom MY 1 -1
place_fixed $gram_east [expr {$core_right - $gram_width}] $gram_bottom R0 -1 -1
puts [format "  Gram pin edges %.2f um apart" [expr {$core_right - $strip_left - 2 * $gram_width}]]

# Tap store at the spine's east end, pins west to the tap loader, which
# drives the tap bus along the spine
lassign [master_size fakeram7_256x32] tap_width tap_height
set tap_store [top_instances fakeram7_256x32]
place_fixed $tap_store $strip_left [expr {$spine_middle - $tap_height / 2}] R0 1 0

# Alignment buffer back to back with the tap store, standing on the
# keep-out, pins east to the chain path
lassign [master_size fakeram_256x128] align_width align_height
set align_buffer [top_instances fakeram_256x128]
set align_left [expr {$strip_left + $tap_width + 2 * $halo}]
place_fixed $align_buffer $align_left $keepout_height MY 1 1

# Link register files against the east edge, receive buffer below
lassign [master_size fakeregfile_64x64] regfile_width regfile_height
set regfile_left [expr {$core_right - $regfile_width}]
set receive_bottom [expr {$keepout_height + 2 * $halo}]
set transmit_bottom [expr {$receive_bottom + $regfile_height + 20 * 0.54}]
foreach name [top_instances fakeregfile_64x64] {
  if {[string match *rx* $name]} {
    place_fixed $name $regfile_left $receive_bottom R0 -1 1
  } else {
    place_fixed $name $regfile_left $transmit_bottom R0 -1 1
  }
}

# ============================================================================
# Channel blockages
# ============================================================================

# Channels between lane columns, and between the array and the strip, take
# no cells and have no rows, so that no tap or endcap stands under the
# blockage. The spine stays open from the west edge to the strip.
set spine_top [expr {$spine_bottom + $spine}]
set channel_edges {}
foreach name [top_instances ucn_lane] {
  regexp {(\d+)$} $name -> index
  if {$index < 4} {
    set box [[$block findInst $name] getBBox]
    lappend channel_edges [list [um [$box xMin]] [um [$box xMax]]]
  }
}
set channel_edges [lsort -real -index 0 $channel_edges]
lappend channel_edges [list $strip_left $strip_left]
set channel_count 0
for {set column 0} {$column < 4} {incr column} {
  set west [lindex $channel_edges $column 1]
  set east [lindex $channel_edges [expr {$column + 1}] 0]
  foreach {bottom top} [list $core_bottom $spine_bottom $spine_top $core_top] {
    odb::dbBlockage_create $block [dbu $west] [dbu $bottom] [dbu $east] [dbu $top]
    cut_rows $west $bottom $east $top
    incr channel_count
  }
}
puts "  $channel_count channel blockages"
