# ============================================================================
# image.tcl  Placement picture of the top
# ============================================================================

read_db $::env(ODB)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Signal and supply wires would hide the cells
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Pins/*" visible true
gui::set_display_controls "Blockages/*" visible true

save_image -width 1600 $::env(IMAGE)
