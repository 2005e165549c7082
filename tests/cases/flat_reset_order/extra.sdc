# ============================================================================
# extra.sdc  Release of rst_core_n 1.5 ns late at the divider flop
# ============================================================================

foreach pin [get_pins -of_objects [get_cells u_root_cluster/divide*]] {
  if {[get_property $pin lib_pin_name] ni {SETN RESETN}} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $driver direction] eq "output"} {
      set_assigned_delay -net -from $driver -to $pin 1500
    }
  }
}
