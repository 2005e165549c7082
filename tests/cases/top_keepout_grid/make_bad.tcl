# ============================================================================
# make_bad.tcl  VDD strap on M5 through the keep-out to the die edge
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

set x [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M5] $x [$die yMin] [expr {$x + [ord::microns_to_dbu 0.12]}] \
  [expr {[$keepout yMax] + [ord::microns_to_dbu 5.4]}] STRIPE

write_db $::env(BAD_ODB)
