source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(VIEW_ODB)]

# The views are read from the level's own SDC without the clock port's driver, which
# write_timing_model would otherwise add to every arc.
set ::lane_views 1

# A routed database is timed on its own tree and extracted wires, so that every arc carries
# the clock insertion delay that the parent must balance.
if {[info exists ::env(VIEW_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  read_spef [file join $::env(RESULTS_DIR) $::env(VIEW_SPEF)]
} else {
  read_sdc $::env(LEVEL_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The parent applies its own uncertainty and derates to this instance, so the view
# carries neither.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set corner $::env(CORNERS)
file mkdir $::env(VIEWS_DIR)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
