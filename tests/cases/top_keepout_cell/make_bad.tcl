# ============================================================================
# make_bad.tcl  Buffer placed in the middle of the keep-out
# ============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == [$die yMin] && [$box xMax] == [$die xMax]} {
    set keepout $box
  }
}

set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] keepout_buffer]
$inst setLocation [expr {([$keepout xMin] + [$keepout xMax]) / 2}] [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
$inst setPlacementStatus PLACED

write_db $::env(BAD_ODB)
