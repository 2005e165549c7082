# ============================================================================
# write_lef.tcl  LEF abstract of the routed block
# ============================================================================

# Every layer that holds a shape of the block is obstructed over the whole
# die. The top routes M1 to M7 across the die, so this also covers the
# keep-out, which must stay free of the chip's routing on M1 to M7.
read_db $::env(VIEWS_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# Generated files say so
set channel [open $::env(VIEWS_LEF) r]
set text [read $channel]
close $channel
set channel [open $::env(VIEWS_LEF) w]
puts $channel "# ucn_top abstract, written by scripts/views/write_lef.tcl (make views)"
puts -nonewline $channel $text
close $channel
puts "REPORT  views_lef PASS"
