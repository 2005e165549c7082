# ============================================================================
# make_bad.tcl  Second lane column moved 2 um east
# ============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

foreach name {u_lane1 u_lane5} {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[$box xMin] + [ord::microns_to_dbu 2.0]}] [$box yMin]
  $inst setPlacementStatus FIRM
}

write_db $::env(BAD_ODB)
