# Top-level layout picture

read_db $::env(DJE_PICTURE_ODB)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Show cells, blocks and pins without wires or the grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Save it, giving the area because an offscreen session has no window to fit
save_image -area $area -width $::env(DJE_PICTURE_WIDTH) $::env(DJE_PICTURE)
puts "Top picture: $::env(DJE_PICTURE)"
exit
