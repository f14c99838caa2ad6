source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

# The parasitics go in ahead of the constraints, because the lane's port budgets are set
# against the mean clock arrival that its SDC measures on the loaded wires.
set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift}} {
  error "SIGNOFF_MODE must be func or shift, not $mode"
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "one corner to a session, not $corner"
}
set level [[ord::get_db_block] getName]
