source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_late_routed.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
source $::env(LATE_PROCS)
source $::env(FASTROUTE_TCL)

# second repair
# The repair runs once more on the extracted wires of the ECO's route, in a session of its
# own, since the timer refuses design repair on parasitics read after placement estimates
# (EST-0104). The first run of the ECO left an SRAM data input 0.1 ps over its slew limit and
# the update path 0.032 ns short at sign-off. The lane is routed again if anything changed.
define_process_corner -ext_model_index 0 X
late_extract $::env(RESULTS_DIR)/5_4_late_routed.spef
late_slacks routed
late_smooth_paths

# The extraction reads what sign-off reads (-0.155 ns on late 6's update path in both), but
# every signal net is routed again after a repair, which moved that path by 0.26 ns in late 6.
# Repair and route therefore take turns, at most three, until the extracted route meets setup.
set free [dict create]
set late_new {}
set late_resized {}
for {set round 1} {$round <= 3} {incr round} {
  if {[late_repair 0.2] == 0} {
    break
  }
  late_route
  late_extract $::env(RESULTS_DIR)/5_5_late_round$round.spef
  late_slacks "round $round"
  if {[sta::time_sta_ui [sta::worst_slack_scene $slow max]] >= 0.0} {
    break
  }
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set moved {}
set places_file [open $::env(RESULTS_DIR)/late_start_places.txt]
while {[gets $places_file line] >= 0} {
  lassign $line name x y
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne [list $x $y]} {
    lappend moved $name
  }
}
close $places_file
set moved_file [open $::env(RESULTS_DIR)/late_moved.txt w]
puts $moved_file [join [lsort $moved] \n]
close $moved_file
puts "late change: [llength $moved] cells of the lane moved"

# The database is written first, since extraction drops the router's patches.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
late_extract $::env(RESULTS_DIR)/5_4_late.spef
late_slacks after
late_smooth_paths

file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
