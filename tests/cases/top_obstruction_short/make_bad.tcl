# ============================================================================
# make_bad.tcl  M5 obstruction of the keep-out ending 1.5 rows short
# ============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set layer [$tech findLayer M5]

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == [$die yMin] && [$box xMax] == [$die xMax]} {
    set keepout $box
  }
}

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer && [$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin]} {
    odb::dbObstruction_destroy $obstruction
  }
}
odb::dbObstruction_create $block $layer [$keepout xMin] [$keepout yMin] [$keepout xMax] \
  [expr {[$keepout yMax] - [ord::microns_to_dbu 0.405]}]

write_db $::env(BAD_ODB)
