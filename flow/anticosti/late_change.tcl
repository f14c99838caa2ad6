source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The chip takes the late change as new lane views only: the lane's abstract is the frozen
# one (make compares the two LEFs first), and its Liberty and GDS are those of the lane's ECO.
# Each mode is timed in a session of its own on the start's wiring, as in the chip's ECO
# stage. Only paths through the lane pins can change, so a miss on such a path stops the
# stage, while the start's own misses (pending at sign-off) stay as they are, since their
# repair would route the whole chip again.
set mode $::env(LATE_MODE)
read_db $::env(ECO_SOURCE)/6_final.odb
if {$mode eq "shift"} {
  set ::env(SIGNOFF_MODE) shift
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
} else {
  read_sdc $::env(ECO_SOURCE)/6_final.sdc
}
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
read_spef $::env(ECO_SOURCE)/6_final.spef

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "late change %s %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

# paths through the lanes
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "corr_lane"} {
    lappend lane_pins {*}[get_pins -of_objects [get_cells [$inst getName]]]
  }
}
if {[llength $lane_pins] == 0} {
  error "late change: the chip has no lane"
}
set misses 0
foreach delay {max min} {
  set worst ""
  foreach selection [list [list -through $lane_pins] [list -to $lane_pins]] {
    foreach path_end [find_timing_paths -path_delay $delay {*}$selection -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max 0] {
      puts [format "late change %s: %s miss %.3f ns at %s" $mode $delay \
        [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]]
      incr misses
    }
    foreach path_end [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1] {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name [$path_end pin]]
      }
    }
  }
  puts [format "late change %s: worst %s slack through the lanes %.3f ns at %s" $mode $delay $worst $worst_pin]
}
report_checks -path_delay max -through $lane_pins -fields {slew cap} -digits 3
report_checks -path_delay min -through $lane_pins -fields {slew cap} -digits 3
if {$misses > 0} {
  error "late change: $misses paths through the lanes miss with the new views, and the chip needs edits"
}

# The database is written unchanged, so the count of moved cells is nil by construction.
if {$mode eq "func"} {
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] && ![string match sg13g2_fill* [$master getName]]} {
      incr cells
    }
  }
  puts "late change: no edit, $cells standard cells at the start, 3% of them is [expr {$cells * 3 / 100}]"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
  file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
