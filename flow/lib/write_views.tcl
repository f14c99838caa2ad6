source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(VIEW_ODB)]

# The views are read from the level's own SDC without the clock port's driver, which
# write_timing_model would otherwise add to every arc.
set ::lane_views 1

# A routed database is timed on its own tree and extracted wires, so that every arc carries
# the clock insertion delay that the parent must balance.
set corner $::env(CORNERS)
if {[info exists ::env(VIEW_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]

  # The extraction is nominal, and sign-off times the slow corner with 1.12 times its
  # capacitance and the fast corner with 0.88 times, so each view is written from a copy
  # with its corner's scale.
  set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  set spef_file [open [file join $::env(RESULTS_DIR) $::env(VIEW_SPEF)]]
  set text [read $spef_file]
  close $spef_file
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] != 1} {
    error "views: $::env(VIEW_SPEF) has no C_UNIT of 1 PF"
  }
  file mkdir $::env(VIEWS_DIR)
  set scaled_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
  set spef_file [open $scaled_spef w]
  puts -nonewline $spef_file $text
  close $spef_file
  read_spef $scaled_spef
  file delete $scaled_spef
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

file mkdir $::env(VIEWS_DIR)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
