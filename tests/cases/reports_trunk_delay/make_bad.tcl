# ============================================================================
# make_bad.tcl  Four hold buffers ahead of lane 0's clock pin
# ============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set lane [$block findInst u_lane0]
set pin [$lane findITerm core_clk]
set box [$pin getBBox]
set previous [$pin getNet]
$pin disconnect

set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
for {set index 0} {$index < 4} {incr index} {
  set inst [odb::dbInst_create $block $master bad_delay_$index]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $previous
  set previous [odb::dbNet_create $block bad_delay_net_$index]
  [$inst findITerm Y] connect $previous
}
$pin connect $previous

write_db $::env(BAD_ODB)
