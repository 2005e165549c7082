# ============================================================================
# make_bad.tcl  AXI write address valid moved to the east edge
# ============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

set bpin [lindex [[$block findBTerm axi_awvalid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [[ord::get_db_tech] findLayer M4]
set y [expr {[$die yMax] - [ord::microns_to_dbu 60.0]}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - [ord::microns_to_dbu 0.192]}] $y [$die xMax] \
  [expr {$y + [ord::microns_to_dbu 0.024]}]

write_db $::env(BAD_ODB)
