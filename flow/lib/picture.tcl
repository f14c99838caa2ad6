read_db $::env(RESULTS_DIR)/$::env(PICTURE_ODB)

# the gui draws only inside its own event loop, so the picture is saved from there
proc ::save_picture {} {
  gui::fit
  if {![info exists ::env(PICTURE_ROUTING)]} {
    gui::set_display_controls "Nets/*" visible false
  } else {
    gui::set_display_controls "Instances/Physical/*" visible false
  }
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
}
gui::show ::save_picture false
