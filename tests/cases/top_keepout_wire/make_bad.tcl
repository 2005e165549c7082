# ============================================================================
# make_bad.tcl  Signal wire on M3 across the middle of the keep-out
# ============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == [$die yMin] && [$box xMax] == [$die xMax]} {
    set keepout $box
  }
}

set x [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
set wire [odb::dbWire_create [odb::dbNet_create $block keepout_wire]]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x [expr {[$keepout yMin] + 1000}]
$encoder addPoint $x [expr {[$keepout yMax] - 1000}]
$encoder end

write_db $::env(BAD_ODB)
