# Layout picture
read_db $::env(PICTURE_DB)

# Show cells and SRAMs, without the grid and the tracks
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
if {[info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING)} {
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
gui::set_display_controls "Misc/Scale bar" visible true

# Fill the SRAMs
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    gui::highlight_inst [$inst getName] 0
  }
}

# Draw the whole die; without an area the image stays empty under Xvfb
set die [[ord::get_db_block] getDieArea]
set area [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $dbu}]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE)
exit
