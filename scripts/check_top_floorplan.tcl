# ============================================================================
# check_top_floorplan.tcl  Top keep-out, pin edge and macro rules
# ============================================================================

# An input that is missing or a rule that cannot be evaluated counts as a
# failure, so the script never passes on what it did not see.

set failures 0

proc verdict {passed rule detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-22s %s" $rule $detail]
  } else {
    puts [format "FAIL  %-22s %s" $rule $detail]
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "CHECK FAIL ($failures rules)"
    exit 1
  }
  puts "CHECK PASS"
  exit 0
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# The first few offenders, for the verdict line
proc examples {items} {
  if {![llength $items]} {
    return ""
  }
  return ": [join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}]"
}

proc overlaps {x0 y0 x1 y1 box} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0}]
}

if {![info exists ::env(CHECK_ODB)] || ![file isfile $::env(CHECK_ODB)]} {
  verdict 0 inputs "CHECK_ODB is not set or names no file"
  finish
}
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  verdict 0 inputs "$::env(CHECK_ODB) cannot be read: $message"
  finish
}

# Global placement leaves cells where legalization will move them, so on
# a placed database the cells in the keep-out are printed only
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
if {$stage ni {final placed}} {
  verdict 0 inputs "CHECK_STAGE is $stage, not final or placed"
  finish
}

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set die [$block getDieArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
set top_layer M7
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set keepout_percent 10.0
set clearance_rows 4

verdict [expr {[$block getName] eq "ucn_top"}] design "[$block getName] (ucn_top), $stage database"

set rows [$block getRows]
if {![llength $rows]} {
  verdict 0 rows "the database has no rows"
  finish
}
set row_height [[[lindex $rows 0] getSite] getHeight]

# ============================================================================
# Keep-out
# ============================================================================

# The keep-out is the placement blockage in the die's south-east corner
set corner_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == [$die yMin] && [$box xMax] == [$die xMax]} {
    lappend corner_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $corner_blockages] != 1} {
  verdict 0 keepout "[llength $corner_blockages] placement blockages in the south-east corner, 1 expected"
  finish
}
set keepout [lindex $corner_blockages 0]
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
set keepout_width [expr {$keepout_right - $keepout_left}]
set share [expr {100.0 * [um $keepout_width] * [um [expr {$keepout_top - $keepout_bottom}]] / $die_area}]
set row_share [expr {100.0 * [um $keepout_width] * [um $row_height] / $die_area}]
verdict [expr {$share >= $keepout_percent - 1e-9 && $share < $keepout_percent + $row_share}] keepout \
  [format "%.2f x %.2f um at %.3f %.3f, %.2f%% of the die (%.0f%% rounded up to a row)" \
    [um $keepout_width] [um [expr {$keepout_top - $keepout_bottom}]] [um $keepout_left] [um $keepout_bottom] \
    $share $keepout_percent]

# The rail of the first row above the keep-out lies on its north edge, so
# the routing obstructions, and the routing-free area judged below, end
# half a row under that edge
set routing_top [expr {$keepout_top - $row_height / 2}]
set routing_zone [list $keepout_left $keepout_bottom $keepout_right $routing_top]

for {set level 1} {$level <= $top_level} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set reach ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    if {[$box xMin] <= $keepout_left && [$box xMax] >= $keepout_right && [$box yMin] <= $keepout_bottom &&
        [$box yMax] > $keepout_bottom && ($reach eq "" || [$box yMax] > $reach)} {
      set reach [$box yMax]
    }
  }
  if {$reach eq ""} {
    verdict 0 "obstruction_[$layer getName]" "no obstruction across the keep-out from its south edge"
    continue
  }
  verdict [expr {$reach >= $routing_top && $reach <= $keepout_top}] "obstruction_[$layer getName]" \
    [format "to y = %.3f um, %.3f um below the keep-out's north edge (half a row, %.3f um)" \
      [um $reach] [um [expr {$keepout_top - $reach}]] [um [expr {$row_height / 2}]]]
}

# Instances of any kind, macros, taps and fillers included
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $keepout]} {
    lappend intruders [$inst getName]
  }
}
set detail "[llength $intruders] instances overlap the keep-out[examples $intruders]"
if {$stage eq "final"} {
  verdict [expr {![llength $intruders]}] keepout_cells $detail
} else {
  puts [format "INFO  %-22s %s, before legalization" keepout_cells $detail]
}

# Routing shapes on M1 to M7: signal wires, grid, pins and fill
set shapes 0
set offenders {}
proc judge_shape {layer x0 y0 x1 y1 owner} {
  global shapes offenders routing_zone top_level
  incr shapes
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
    return
  }
  if {[overlaps $x0 $y0 $x1 $y1 $routing_zone]} {
    lappend offenders [format "%s %s at %.3f %.3f" $owner [$layer getName] [um $x0] [um $y0]]
  }
}

# A via counts on each metal layer of its own
proc judge_via {via x y owner} {
  foreach box [$via getBoxes] {
    judge_shape [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $owner
  }
}

set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set wired_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wired_nets
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![overlaps [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $routing_zone]} {
          incr shapes
        } elseif {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          judge_via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}] $x $y [$net getName]
        } else {
          judge_shape [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $routing_zone]} {
        incr shapes
      } elseif {[$box isVia]} {
        lassign [$box getViaXY] x y
        judge_via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}] $x $y [$net getName]
      } else {
        judge_shape [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      judge_shape [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$bterm getName]"
    }
  }
}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  judge_shape [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] fill
}
verdict [expr {$shapes > 0 && ![llength $offenders]}] keepout_routing \
  [format "%d shapes on M1 to %s inside the keep-out up to y = %.3f um, of %d read on %d routed nets%s" \
    [llength $offenders] $top_layer [um $routing_top] $shapes $wired_nets [examples $offenders]]

# ============================================================================
# Pins
# ============================================================================

# Edge of each interface, as the specification places it
proc planned_edge {name} {
  foreach {pattern edge} {
    sample_* west   link_* east   chain_rx_clk east   chain_tx_clk east
    axi_* north     est_* north
    core_clk south  adc_clk south rst_* south test_mode south scan_* south cfg_phase south
  } {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
  return ""
}

# Pins stay four rows clear of the keep-out, on the east edge above it and
# on the south edge west of it
set clearance [expr {$clearance_rows * $row_height}]
set signal_pins 0
set counts [dict create west 0 east 0 north 0 south 0]
set misplaced {}
set crowding {}
set lowest_east ""
set eastmost_south ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set planned [planned_edge $name]
  set boxes 0
  set good 1
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr boxes
      set edges {}
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      set layer [$box getTechLayer]
      if {$edges ne $planned || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level ||
          [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        set good 0
        continue
      }
      if {$planned eq "east"} {
        set lowest_east [expr {$lowest_east eq "" ? [$box yMin] : min($lowest_east, [$box yMin])}]
        if {[$box yMin] < $keepout_top + $clearance} {
          lappend crowding $name
        }
      } elseif {$planned eq "south"} {
        set eastmost_south [expr {$eastmost_south eq "" ? [$box xMax] : max($eastmost_south, [$box xMax])}]
        if {[$box xMax] > $keepout_left - $clearance} {
          lappend crowding $name
        }
      }
    }
  }
  if {!$boxes || !$good} {
    lappend misplaced "$name ([expr {$planned eq {} ? {no planned edge} : "planned $planned"}])"
  } else {
    dict incr counts $planned
  }
}
set per_edge [join [lmap {edge count} $counts { string cat $edge " " $count }] {, }]
verdict [expr {$signal_pins > 0 && ![llength $misplaced]}] pin_edges \
  "[expr {$signal_pins - [llength $misplaced]}] of $signal_pins signal pins on their planned edge at or below $top_layer ($per_edge)[examples $misplaced]"

set east_gap none
if {$lowest_east ne ""} {
  set east_gap [format %.2f [um [expr {$lowest_east - $keepout_top}]]]
}
set south_gap none
if {$eastmost_south ne ""} {
  set south_gap [format %.2f [um [expr {$keepout_left - $eastmost_south}]]]
}
verdict [expr {$lowest_east ne "" && $eastmost_south ne "" && ![llength $crowding]}] pin_clearance \
  [format "lowest east pin %s um above the keep-out, last south pin %s um west of it (at least %.2f um)%s" \
    $east_gap $south_gap [um $clearance] [examples [lsort -unique $crowding]]]

# ============================================================================
# Macros
# ============================================================================

# Lanes 0 to 3 stand in the south row and lanes 4 to 7, mirrored about x,
# in the north row. Kit memories are R0 with their pins west, or MY with
# them east. Of the two Gram memories the west one is mirrored.
set planned_count [dict create ucn_lane 8 fakeram7_64x256 2 fakeram7_256x32 1 fakeram_256x128 1 fakeregfile_64x64 2]
set planned_orientation [dict create fakeram7_256x32 R0 fakeram_256x128 MY fakeregfile_64x64 R0]
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}

dict for {master count} $planned_count {
  set found [expr {[dict exists $macros $master] ? [dict get $macros $master] : {}}]
  if {[llength $found] != $count} {
    verdict 0 "macros $master" "[llength $found] placed, $count planned"
    continue
  }
  if {$master eq "fakeram7_64x256"} {
    set found [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $found]
  }
  foreach inst $found {
    set box [$inst getBBox]
    set where ""
    switch $master {
      ucn_lane {
        if {![regexp {(\d+)$} [$inst getName] -> index] || $index > 7} {
          set index 8
        }
        set north [expr {[$box yMin] > ([$die yMin] + [$die yMax]) / 2}]
        set expected [expr {$index < 4 ? "R0" : "MX"}]
        set where [expr {$north ? ", north row" : ", south row"}]
        set row_ok [expr {$index < 8 && $north == ($index >= 4)}]
      }
      fakeram7_64x256 {
        set expected [expr {$inst eq [lindex $found 0] ? "MY" : "R0"}]
        set where [expr {$inst eq [lindex $found 0] ? ", west" : ", east"}]
        set row_ok 1
      }
      default {
        set expected [dict get $planned_orientation $master]
        set row_ok 1
      }
    }
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}]
    verdict [expr {[$inst getOrient] eq $expected && $row_ok && $fixed}] "macro [$inst getName]" \
      "$master [$inst getOrient]$where, [string tolower [$inst getPlacementStatus]] ($expected)"
  }
}
dict for {master found} $macros {
  if {![dict exists $planned_count $master]} {
    verdict 0 "macros $master" "[llength $found] placed, none planned"
  }
}

finish
