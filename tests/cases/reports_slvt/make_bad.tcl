# ============================================================================
# make_bad.tcl  Every RVT cell of the top swapped to SLVT
# ============================================================================

read_db $::env(GOOD_ODB)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_R$} $name -> base] || [string match TAPCELL* $name] || [$inst isDoNotTouch]} {
    continue
  }
  set twin [$db findMaster ${base}_SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "swapped $swapped cells"

write_db $::env(BAD_ODB)
