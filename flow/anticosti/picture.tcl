read_db $::env(RESULTS_DIR)/$::env(PICTURE_ODB)

# the GUI draws only inside its own event loop, so the view is set up and saved from there
proc ::save_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 4.0 $::env(PICTURE)
}
gui::show ::save_picture false
