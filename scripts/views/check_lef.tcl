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

# Pins as {name {direction use rects}}, rects as {layer x0 y0 x1 y1} in um
set channel [open $::env(VIEWS_LEF) r]
set lines [split [read $channel] \n]
close $channel

set macro ""
set size {}
set pins [dict create]
set obstructions {}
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
    set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $units} }]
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
# Obstructions
# ============================================================================

# The top routes on M1 to M7, so each of them must be obstructed over the
# die, which holds the keep-out. M8 and M9 stay free for the chip.
proc covered {layer box} {
  foreach rect $::obstructions {
    if {[lindex $rect 0] eq $layer && [inside [concat X $box] [lrange $rect 1 4]]} {
      return 1
    }
  }
  return 0
}

set die_box [list 0.0 0.0 $die_width $die_height]
set before $failures
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![covered $layer $die_box]} {
    failure obstruction "$layer is not obstructed over the die"
  } elseif {[llength $keepout] && ![covered $layer $keepout]} {
    failure obstruction "$layer is not obstructed over the keep-out"
  }
}
if {$failures == $before} {
  line PASS obstruction "M1 to M7 obstructed over the die and the keep-out"
}
foreach layer {M8 M9} {
  foreach rect $obstructions {
    if {[lindex $rect 0] eq $layer} {
      failure obstruction "$layer is obstructed, which the chip needs over the block"
      break
    }
  }
}
if {[llength $keepout]} {
  line INFO keepout [format "%.3f %.3f %.3f %.3f um" {*}$keepout]
}
line INFO obstructions "[llength $obstructions] rectangles"
finish
