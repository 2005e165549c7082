# ============================================================================
# make_bad.tcl  Alignment buffer turned to R0, pins away from the chain path
# ============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus $status
  }
}

write_db $::env(BAD_ODB)
