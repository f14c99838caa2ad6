source $::env(SCRIPTS_DIR)/load.tcl
set stage_sdc [lindex [find_sdc_file $::env(ROUTE_ODB)] 1]
load_design $::env(ROUTE_ODB) [file tail $stage_sdc]
source $::env(FASTROUTE_TCL)

# The clock nets are routed as they stand, one net each, since there is no tree yet.
set stem [file rootname $::env(ROUTE_ODB)]
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 50}]
global_route -allow_congestion -verbose -congestion_iterations $iterations \
  -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt
estimate_parasitics -global_routing

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "route: setup_wns_slow_ns %.3f" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts [format "route: setup_tns_slow_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts [format "route: hold_wns_fast_ns %.3f" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
report_checks -scenes slow -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} \
  > $::env(REPORTS_DIR)/${stem}_groute_timing.rpt
orfs_write_db $::env(RESULTS_DIR)/${stem}_groute.odb
