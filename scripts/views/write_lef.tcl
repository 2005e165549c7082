# ============================================================================
# write_lef.tcl  LEF abstract of the routed block
# ============================================================================

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set units [expr {double([$block getDefUnits])}]
set width [$die xMax]
set height [$die yMax]

proc um {value} {
  return [string trimright [string trimright [format %.3f [expr {$value / $::units}]] 0] .]
}

# Keep-out
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == $width && [$box yMin] == [$die yMin]} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $keepout]} {
  puts "FAIL    keepout                                  no placement blockage in the south-east corner"
  puts "REPORT  views_lef FAIL"
  exit 1
}
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top

# Every layer that holds a shape of the block
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
set channel [open $::env(VIEWS_LEF) r]
set text [read $channel]
close $channel
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
  puts "FAIL    obstruction                              write_abstract_lef gave no OBS section"
  puts "REPORT  views_lef FAIL"
  exit 1
}
set layers [regexp -all -inline {LAYER \S+ ;} [string range $text {*}$span]]

# ============================================================================
# Obstructions
# ============================================================================

# On each layer the abstract leaves free what the block itself kept free.
# On M1 to M7 that is the routing obstruction inside the keep-out, which
# ends half a row below its north edge, because the rail on that edge and
# its vias stand in the strip above. The other layers leave the keep-out.
proc die_less {box} {
  lassign $box left bottom right top
  set pieces {}
  if {$bottom > 0} {
    lappend pieces [list 0 0 $::width $bottom]
  }
  if {$top < $::height} {
    lappend pieces [list 0 $top $::width $::height]
  }
  if {$left > 0} {
    lappend pieces [list 0 $bottom $left $top]
  }
  if {$right < $::width} {
    lappend pieces [list $right $bottom $::width $top]
  }
  return $pieces
}

set obstructions "  OBS\n"
foreach entry $layers {
  set name [lindex $entry 1]
  set free $keepout
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $name && [$box xMin] >= $keepout_left && [$box yMin] == $keepout_bottom &&
        [$box xMax] == $keepout_right && [$box yMax] <= $keepout_top} {
      set free [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  append obstructions "    LAYER $name ;\n"
  foreach piece [die_less $free] {
    append obstructions "      RECT [join [lmap value $piece { um $value }]] ;\n"
  }
}

# The footprint is the die less the keep-out, given on the OVERLAP layer.
# It comes last, because the kit's technology LEF has no OVERLAP layer and
# OpenROAD then drops every obstruction that follows it in OBS.
set footprint [list 0 0 $keepout_left 0 $keepout_left $keepout_top $width $keepout_top $width $height 0 $height]
append obstructions "    LAYER OVERLAP ;\n"
append obstructions "      POLYGON [join [lmap value $footprint { um $value }]] ;\n"
append obstructions "  END\n"

# Generated files say so
set channel [open $::env(VIEWS_LEF) w]
puts $channel "# ucn_top abstract, written by scripts/views/write_lef.tcl (make views)"
puts -nonewline $channel [string replace $text [expr {[lindex $span 0] + 1}] [lindex $span 1] $obstructions]
close $channel
puts "REPORT  views_lef PASS"
