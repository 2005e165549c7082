# ============================================================================
# finish.tcl  Final database, DEF, netlist and constraints of the ECO
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO_INPUT ECO_SDC} {
  if {![file exists $::env($name)]} {
    error "$name $::env($name) does not exist"
  }
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_INPUT)

# The flow's constraints on the built tree, as the routing stages write them
set ::clock_tree_built 1
log_cmd read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc

# global_connect skips dont_touch instances (ODB-0383), which left the
# supply pins of the south port buffers on no net in run clean_1. Their
# flag is lifted for the connection alone.
set untouched {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
}
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "$floating supply pins on no net after global_connect"
}
puts "ECO supplies of [llength $untouched] dont_touch instances connected"
log_cmd write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
log_cmd write_db $::env(ECO_OUTPUT)

# The DEF streams the GDS and leaves out the routing obstructions, as in the
# flow's final report
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
log_cmd write_def $::env(RESULTS_DIR)/6_final.def
