# ============================================================================
# check_lef.tcl  LEF abstract of the block against its routed database
# ============================================================================

set failures 0

proc line {kind name text} {
  puts [format "%-7s %-40s %s" $kind $name $text]
}

proc failure {name reason} {
  incr ::failures
  line FAIL $name $reason
}

proc finish {} {
  puts "REPORT  views_lef [expr {$::failures ? "FAIL ($::failures failures)" : "PASS"}]"
  exit [expr {$::failures ? 1 : 0}]
}

foreach name {VIEWS_ODB VIEWS_LEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    failure inputs "$name names no readable file"
    finish
  }
}

# ============================================================================
# Abstract
# ============================================================================

# Pins as {name {direction use rects}}, rects as {layer x0 y0 x1 y1} in um,
# polygons as {layer x0 y0 x1 y1 ...}
set channel [open $::env(VIEWS_LEF) r]
set lines [split [read $channel] \n]
close $channel

set macro ""
set size {}
set pins [dict create]
set obstructions {}
set polygons {}
set obstruction_layers {}
set pin ""
set part ""
set layer ""
set number 0
foreach text $lines {
  incr number
  set text [string trim $text]
  if {$text eq "" || [string match "#*" $text] || [regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR|DATABASE MICRONS) .*;$} $text] ||
      $text in {UNITS {END UNITS} {END LIBRARY} PORT}} {
    continue
  }
  if {[regexp {^MACRO (\S+)$} $text -> macro]} {
  } elseif {[regexp {^(FOREIGN|CLASS) .*;$} $text]} {
  } elseif {[regexp {^SIZE ([0-9.]+) BY ([0-9.]+) ;$} $text -> width height]} {
    set size [list $width $height]
  } elseif {[regexp {^PIN (\S+)$} $text -> pin]} {
    set part pin
    dict set pins $pin [list "" "" {}]
  } elseif {$part eq "pin" && [regexp {^DIRECTION (\S+) ;$} $text -> value]} {
    dict set pins $pin [lreplace [dict get $pins $pin] 0 0 $value]
  } elseif {$part eq "pin" && [regexp {^USE (\S+) ;$} $text -> value]} {
    dict set pins $pin [lreplace [dict get $pins $pin] 1 1 $value]
  } elseif {[regexp {^LAYER (\S+) ;$} $text -> layer]} {
    if {$part eq "obs"} {
      lappend obstruction_layers $layer
    }
  } elseif {[regexp {^RECT +(-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) ;$} $text -> x0 y0 x1 y1]} {
    set rect [list $layer $x0 $y0 $x1 $y1]
    if {$part eq "pin"} {
      set entry [dict get $pins $pin]
      dict set pins $pin [lreplace $entry 2 2 [concat [lindex $entry 2] [list $rect]]]
    } elseif {$part eq "obs"} {
      lappend obstructions $rect
    } else {
      failure lef_line "line $number: a rectangle outside every pin and obstruction"
    }
  } elseif {[regexp {^POLYGON((?: +-?[0-9.]+ +-?[0-9.]+)+) ;$} $text -> points]} {
    if {$part eq "obs" && [llength $points] >= 8} {
      lappend polygons [concat $layer $points]
    } else {
      failure lef_line "line $number: a polygon outside every obstruction, or of fewer than four points"
    }
  } elseif {$text eq "OBS"} {
    set part obs
  } elseif {[regexp {^END( \S+)?$} $text]} {
    if {$part eq "pin" && $text eq "END $pin"} {
      set part ""
    } elseif {$part eq "obs" && $text eq "END"} {
      set part ""
    }
  } else {
    failure lef_line "unparsed line $number: [string range $text 0 80]"
  }
}

# ============================================================================
# Database
# ============================================================================

if {[catch {read_db $::env(VIEWS_ODB)} message]} {
  failure inputs "database: [lindex [split $message \n] 0]"
  finish
}
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $units}]
set die_height [expr {[$die yMax] / $units}]

if {$macro ne [$block getName]} {
  failure macro "the abstract is of '$macro', the database of [$block getName]"
}
if {[llength $size] != 2 || abs([lindex $size 0] - $die_width) > 0.001 || abs([lindex $size 1] - $die_height) > 0.001} {
  failure size "SIZE $size, the die is $die_width by $die_height um"
} else {
  line PASS size "$die_width by $die_height um"
}

# The keep-out is the placement blockage in the south-east corner
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    set keepout_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set keepout [lmap value $keepout_box { expr {$value / $units} }]
  }
}
if {![llength $keepout]} {
  failure keepout "no placement blockage in the south-east corner of the database"
}

# ============================================================================
# Signal and supply pins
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

proc edge_of {rect} {
  lassign $rect layer x0 y0 x1 y1
  set edges {}
  if {$x0 <= 0.0005} { lappend edges west }
  if {$x1 >= $::die_width - 0.0005} { lappend edges east }
  if {$y0 <= 0.0005} { lappend edges south }
  if {$y1 >= $::die_height - 0.0005} { lappend edges north }
  return $edges
}

proc inside {rect box} {
  lassign $rect layer x0 y0 x1 y1
  lassign $box bx0 by0 bx1 by1
  return [expr {$x0 >= $bx0 - 0.0005 && $y0 >= $by0 - 0.0005 && $x1 <= $bx1 + 0.0005 && $y1 <= $by1 + 0.0005}]
}

set signals 0
set before $failures
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    failure pin "$name of the database has no pin in the abstract"
    continue
  }
  lassign [dict get $pins $name] direction use rects
  set type [$bterm getSigType]
  set expected_use [expr {$type in {POWER GROUND} ? $type : "SIGNAL"}]
  if {$direction ne [$bterm getIoType] || $use ne $expected_use} {
    failure pin "$name is $direction $use in the abstract, [$bterm getIoType] $type in the database"
  }
  if {![llength $rects]} {
    failure pin "$name has no shape in the abstract"
    continue
  }
  if {$type in {POWER GROUND}} {
    set layers [lsort -unique [lmap rect $rects { lindex $rect 0 }]]
    if {$layers ne "M7"} {
      failure supply "$name is on $layers, the grid's pins are on M7"
    } else {
      line PASS supply_$name "[llength $rects] M7 straps"
    }
    continue
  }
  incr signals

  # Layer and edge as in the database and the plan
  set db_layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend db_layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique [lmap rect $rects { lindex $rect 0 }]]
  set edges [lsort -unique [concat {*}[lmap rect $rects { edge_of $rect }]]]
  set planned [planned_edge $name]
  if {$layers ne [lsort -unique $db_layers]} {
    failure pin_layer "$name is on $layers in the abstract, [lsort -unique $db_layers] in the database"
  } elseif {[llength $edges] != 1 || $edges ne $planned} {
    failure pin_edge "$name lies on '$edges', the plan puts it on the $planned edge"
  } elseif {[llength $keepout] && [inside [lindex $rects 0] $keepout]} {
    failure pin_edge "$name lies in the keep-out"
  }
}
foreach name [dict keys $pins] {
  if {[$block findBTerm $name] eq "NULL"} {
    failure pin "$name of the abstract is not a port of the database"
  }
}
if {$failures == $before} {
  line PASS pins "$signals signal pins on their layers and planned edges, supplies on M7"
}

# ============================================================================
# Footprint and obstructions
# ============================================================================

if {![llength $keepout]} {
  finish
}
if {![llength [$block getRows]]} {
  failure inputs "the database has no rows"
  finish
}

# The rail of the first row above the keep-out lies on its north edge, with
# its vias, so obstructions may reach half a row into the keep-out there
lassign $keepout_box keepout_left keepout_bottom keepout_right keepout_top
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_bottom [expr {$keepout_top - $row_height / 2}]
set die_right [$die xMax]
set die_top [$die yMax]
set routing_layers {M1 M2 M3 M4 M5 M6 M7}

proc dbu {value} {
  return [expr {round($value * $::units)}]
}

proc describe {cell} {
  return [format "%.3f %.3f %.3f %.3f um" {*}[lmap value $cell { expr {$value / $::units} }]]
}

proc examples {items} {
  if {![llength $items]} {
    return ""
  }
  return ": [join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}]"
}

# Shapes of each layer in database units
set areas [dict create]
foreach rect $obstructions {
  lassign $rect layer x0 y0 x1 y1
  dict lappend areas $layer [list rect [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
}
foreach polygon $polygons {
  dict lappend areas [lindex $polygon 0] [concat polygon [lmap value [lrange $polygon 1 end] { dbu $value }]]
}

# Whether a layer's shapes hold a point, polygons by crossings of a ray east
proc covers {layer x y} {
  if {![dict exists $::areas $layer]} {
    return 0
  }
  foreach shape [dict get $::areas $layer] {
    set points [lassign $shape kind]
    if {$kind eq "rect"} {
      lassign $points x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        return 1
      }
      continue
    }
    set inside 0
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i 2} {
      lassign [lrange $points $i $i+1] xa ya
      lassign [lrange [concat $points $points] $i+2 $i+3] xb yb
      if {($ya > $y) != ($yb > $y) && $x < $xa + ($y - $ya) * ($xb - $xa) / double($yb - $ya)} {
        set inside [expr {!$inside}]
      }
    }
    if {$inside} {
      return 1
    }
  }
  return 0
}

# Grid through every edge of the abstract's shapes, the die, the keep-out
# and the strip, each cell judged at its centre
set xs [list 0 $die_right $keepout_left $keepout_right]
set ys [list 0 $die_top $keepout_bottom $keepout_top $strip_bottom]
foreach layer_shapes [dict values $areas] {
  foreach shape $layer_shapes {
    foreach {x y} [lrange $shape 1 end] {
      lappend xs $x
      lappend ys $y
    }
  }
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]

set cells {}
foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {$x < 0 || $y < 0 || $x > $die_right || $y > $die_top} {
      set region outside
    } elseif {$x > $keepout_left && $x < $keepout_right && $y > $keepout_bottom && $y < $keepout_top} {
      set region [expr {$y > $strip_bottom ? "strip" : "keepout"}]
    } else {
      set region footprint
    }
    lappend cells [list $x0 $y0 $x1 $y1 $x $y $region]
  }
}

# Footprint
set footprint_area 0.0
set wrong {}
foreach cell $cells {
  lassign $cell x0 y0 x1 y1 x y region
  set covered [covers OVERLAP $x $y]
  if {$region eq "footprint"} {
    set footprint_area [expr {$footprint_area + ($x1 - $x0) * ($y1 - $y0) / $units / $units}]
    if {!$covered} {
      lappend wrong "misses [describe [lrange $cell 0 3]]"
    }
  } elseif {$covered} {
    lappend wrong "covers [describe [lrange $cell 0 3]] [expr {$region eq "outside" ? "outside the die" : "in the keep-out"}]"
  }
}
if {![dict exists $areas OVERLAP]} {
  failure footprint "no OVERLAP shape in OBS, so the footprint is the whole SIZE rectangle"
} elseif {[llength $wrong]} {
  failure footprint "OVERLAP is not the die less the keep-out[examples $wrong]"
} else {
  line PASS footprint [format "die less the keep-out by OVERLAP, %.1f of the %.1f um2 rectangle" \
    $footprint_area [expr {$die_width * $die_height}]]
}

# OpenROAD drops every obstruction that follows a layer its technology does
# not define, and the kit's technology LEF has no OVERLAP layer
set position [lsearch $obstruction_layers OVERLAP]
if {$position >= 0 && $position < [llength $obstruction_layers] - 1} {
  failure obstruction_order "[lindex $obstruction_layers $position+1] follows OVERLAP in OBS, so OpenROAD loses it without an OVERLAP layer"
}

# Routing layers over the footprint, and their free cells inside the die
set before $failures
foreach layer $routing_layers {
  set missed {}
  set missed_area 0.0
  set free($layer) {}
  foreach cell $cells {
    lassign $cell x0 y0 x1 y1 x y region
    if {$region eq "outside" || [covers $layer $x $y]} {
      continue
    }
    lappend free($layer) [list $x0 $y0 $x1 $y1]
    if {$region eq "footprint"} {
      lappend missed [list $x0 $y0 $x1 $y1]
      set missed_area [expr {$missed_area + ($x1 - $x0) * ($y1 - $y0) / $units / $units}]
    }
  }
  if {[llength $missed]} {
    failure obstruction [format "%s is not obstructed over %.1f um2 of the footprint, from %s" \
      $layer $missed_area [describe [lindex $missed 0]]]
  }
}
if {$failures == $before} {
  line PASS obstruction "M1 to M7 obstructed over the whole footprint"
}

# Nothing obstructed in the keep-out or outside the die
set intruding {}
set beyond_die {}
foreach layer [lsort -unique $obstruction_layers] {
  if {$layer eq "OVERLAP"} {
    continue
  }
  set regions {}
  foreach cell $cells {
    lassign $cell x0 y0 x1 y1 x y region
    if {$region in {keepout outside} && [covers $layer $x $y]} {
      lappend regions $region
    }
  }
  if {"keepout" in $regions} {
    lappend intruding $layer
  }
  if {"outside" in $regions} {
    lappend beyond_die $layer
  }
}
set edge [format "y = %.3f um, half a row under its north edge" [expr {$strip_bottom / $units}]]
if {[llength $intruding]} {
  failure keepout_free "[join $intruding] obstructed in the keep-out below $edge"
} else {
  line PASS keepout_free "no layer obstructed in the keep-out below $edge"
}
if {[llength $beyond_die]} {
  failure obstruction "[join $beyond_die] obstructed outside the die"
}

# ============================================================================
# Shapes of the block
# ============================================================================

# Every shape on M1 to M7 must lie under the obstructions: wires, vias, the
# grid, pins, fill and the shapes of every cell and macro
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getName] in $routing_layers} {
    set layer_names($layer) [$layer getName]
    set layer_names([$layer getName]) [$layer getName]
  }
}

set shapes 0
set uncovered 0
set offenders {}
set deepest [list $keepout_top "" ""]

proc judge {layer x0 y0 x1 y1 owner} {
  global shapes uncovered offenders deepest keepout_left keepout_right
  if {![info exists ::layer_names($layer)]} {
    return
  }
  set name $::layer_names($layer)
  incr shapes
  set outside [expr {$x0 < 0 || $y0 < 0 || $x1 > $::die_right || $y1 > $::die_top}]
  foreach cell $::free($name) {
    lassign $cell fx0 fy0 fx1 fy1
    if {$x0 < $fx1 && $x1 > $fx0 && $y0 < $fy1 && $y1 > $fy0} {
      set outside 1
    }
  }
  if {$outside && [incr uncovered] <= 6} {
    lappend offenders [format "%s on %s at %.3f %.3f" [owner_name $owner] $name [expr {$x0 / $::units}] [expr {$y0 / $::units}]]
  }
  if {$x1 > $keepout_left && $x0 < $keepout_right && $y0 < [lindex $deepest 0]} {
    set deepest [list $y0 $name $owner]
  }
}

proc owner_name {owner} {
  lassign $owner kind object
  return [expr {$kind eq "fill" ? "fill" : "$kind [$object getName]"}]
}

# A via counts on each metal layer of its own
proc judge_via {via x y owner} {
  foreach box [$via getBoxes] {
    judge [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $owner
  }
}

# Wires and the grid
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set owner [list net $net]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          judge_via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}] $x $y $owner
        } else {
          judge [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $owner
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        judge_via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}] $x $y $owner
      } else {
        judge [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
      }
    }
  }
}

# Pins and fill
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      judge [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [list pin $bterm]
    }
  }
}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  judge [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [list fill ""]
}

# Cells and macros by their boundary, widened by as far as any shape of the
# master stands out of it (the rails by half their width)
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![info exists reach($master)]} {
    set margin 0
    set layers {}
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || ![info exists layer_names($layer)]} {
        continue
      }
      lappend layers $layer_names($layer)
      set margin [expr {max($margin, -[$box xMin], -[$box yMin], [$box xMax] - [$master getWidth],
                            [$box yMax] - [$master getHeight])}]
    }
    set reach($master) [list $margin [lsort -unique $layers]]
  }
  lassign $reach($master) margin layers
  set box [$inst getBBox]
  foreach layer $layers {
    judge $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] [list cell $inst]
  }
}

if {$uncovered} {
  failure block_shapes "$uncovered of $shapes shapes on M1 to M7 lie outside the obstructions[examples $offenders]"
} else {
  line PASS block_shapes "$shapes shapes on M1 to M7 under the obstructions"
}
lassign $deepest lowest layer owner
if {$layer ne ""} {
  line INFO keepout_edge [format "block shapes reach y = %.3f um, %.3f um into the keep-out (%s, %s)" \
    [expr {$lowest / $units}] [expr {($keepout_top - $lowest) / $units}] [owner_name $owner] $layer]
}

# ============================================================================
# Layers of the chip
# ============================================================================

# M8 and M9 stay free for the chip over the whole block
foreach layer {M8 M9} {
  if {$layer in $obstruction_layers} {
    failure obstruction "$layer is obstructed, which the chip needs over the block"
  }
}
line INFO keepout [format "%.3f %.3f %.3f %.3f um" {*}$keepout]
line INFO obstructions "rectangles [llength $obstructions], polygons [llength $polygons]"
finish
