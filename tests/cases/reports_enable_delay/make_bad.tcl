# ============================================================================
# make_bad.tcl  Ten hold buffers ahead of gate 3's enable pin
# ============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match {u_root_cluster/g_gate\[3\].u_gate/u_icg} [string map {\\ {}} [$inst getName]]]} {
    set pin [$inst findITerm ENA]
  }
}
if {![info exists pin]} {
  error "no ICG of gate 3"
}

set box [$pin getBBox]
set previous [$pin getNet]
$pin disconnect

set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
for {set index 0} {$index < 10} {incr index} {
  set inst [odb::dbInst_create $block $master bad_enable_$index]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $previous
  set previous [odb::dbNet_create $block bad_enable_net_$index]
  [$inst findITerm Y] connect $previous
}
$pin connect $previous

write_db $::env(BAD_ODB)
