# Layout picture
read_db $::env(PICTURE_DB)

# Show the SRAMs and pins over the placement density
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
gui::set_display_controls "Misc/Scale bar" visible true

# Draw the whole die; without an area the image stays empty under Xvfb
set die [[ord::get_db_block] getDieArea]
set area [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $dbu}]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE)
exit
