# ============================================================================
# pins.tcl  Every lane signal pin on the south edge
# ============================================================================

set names {}
foreach port [get_ports *] {
  lappend names [get_full_name $port]
}
set_io_pin_constraint -pin_names $names -region bottom:*
