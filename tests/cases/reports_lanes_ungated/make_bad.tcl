# ============================================================================
# make_bad.tcl  Every lane clock pin on the ungated root net
# ============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match {u_root_cluster/g_gate\[0\].u_gate/u_icg} [string map {\\ {}} [$inst getName]]]} {
    set root [[$inst findITerm CLK] getNet]
  }
}
if {![info exists root]} {
  error "no ICG of gate 0"
}

for {set index 0} {$index < 8} {incr index} {
  set pin [[$block findInst u_lane$index] findITerm core_clk]
  $pin disconnect
  $pin connect $root
}

write_db $::env(BAD_ODB)
