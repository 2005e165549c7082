# ============================================================================
# make_bad.tcl  chain_rx_clk one row above the keep-out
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

set bpin [lindex [[$block findBTerm chain_rx_clk] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set y [expr {[$keepout yMax] + [ord::microns_to_dbu 0.27]}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - [ord::microns_to_dbu 0.192]}] $y [$die xMax] \
  [expr {$y + [ord::microns_to_dbu 0.024]}]

write_db $::env(BAD_ODB)
