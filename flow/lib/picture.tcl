read_db $::env(RESULTS_DIR)/$::env(PICTURE_ODB)

# the gui draws only inside its own event loop, so the picture is saved from there
proc ::save_picture {} {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
}
gui::show ::save_picture false
