# ============================================================================
# image.tcl  Placement boxes of the top for the picture
# ============================================================================

# The GUI cannot write images without a display here, so the boxes are
# listed for image.py, which draws them in KLayout.
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

proc box_line {out kind box} {
  puts $out [format "%s %d %d %d %d" $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

box_line $out die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "ucn_lane"} {
    box_line $out lane [$inst getBBox]
  } elseif {[$master isBlock]} {
    box_line $out memory [$inst getBBox]
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    box_line $out cell [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  box_line $out keepout [$blockage getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    box_line $out pin [$pin getBBox]
  }
}
close $out
