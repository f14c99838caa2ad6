source $::env(SCRIPTS_DIR)/load.tcl
set stage_sdc [lindex [find_sdc_file $::env(REPORT_ODB)] 1]
load_design $::env(REPORT_ODB) [file tail $stage_sdc]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stem [file rootname $::env(REPORT_ODB)]
set report $::env(REPORTS_DIR)/${stem}_timing.rpt

# Clocks are ideal before the tree and propagated from it on. Routed stages read their own
# SPEF, and earlier stages the placement estimate. Guides read from a file give no
# parasitics, so the global routing stage is routed again here, which takes a minute.
set tree_built [regexp {^[4-6]_} $stem]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(RESULTS_DIR)/$::env(REPORT_SPEF)
} elseif {[string match 5_1_* $stem]} {
  source $::env(FASTROUTE_TCL)
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# setup at the slow corner and hold at the fast one
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
set hold_wns_slow [sta::time_sta_ui [sta::worst_slack_scene $slow min]]

# the worst path and its depth
set path_end [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0]
set stages 0
set logic 0
foreach pin [[$path_end path] pins] {
  if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
    continue
  }
  incr stages
  set cell [[[$pin instance] cell] name]
  if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_inv_* $cell]} {
    incr logic
  }
}
set start [get_full_name [get_property $path_end startpoint]]
set end [get_full_name [get_property $path_end endpoint]]

# the five worst register groups among the 2000 worst endpoints, bit indices and cell suffixes folded
proc path_group_name {pin} {
  set name [get_full_name $pin]
  if {![$pin is_top_level_port] && ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    regsub {/[^/]+$} $name {} name
    regsub {\$_.*$} $name {} name
  }
  regsub -all {\[[0-9]+\]} $name {[*]}
}
set worst_groups {}
foreach group_end [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 2000 -endpoint_path_count 1] {
  set key "[path_group_name [get_property $group_end startpoint]] -> [path_group_name [get_property $group_end endpoint]]"
  if {[dict exists $worst_groups $key]} {
    dict with worst_groups $key {incr endpoints}
    continue
  }
  if {[dict size $worst_groups] == 5} {
    continue
  }
  dict set worst_groups $key [dict create slack [get_property $group_end slack] endpoints 1]
}

# cells, area and utilization
# Cells are standard cells (CORE masters) without fillers and decaps, so that pads, corners,
# I/O fillers and bond pads count in neither the cells nor the area.
set cells 0
set buffers 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER" ||
      [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
    incr buffers
  }
  if {[string match sg13g2_*df* $name]} {
    incr flops
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

set summary [list \
  "stage $stem" \
  "setup_wns_slow_ns [format %.3f $setup_wns]" \
  "setup_tns_slow_ns [format %.3f $setup_tns]" \
  "hold_wns_fast_ns [format %.3f $hold_wns]" \
  "hold_wns_slow_ns [format %.3f $hold_wns_slow]" \
  "worst_path $start -> $end" \
  "worst_path_stages $stages" \
  "worst_path_logic_stages $logic" \
  {*}[lmap {key group} $worst_groups {
    format "path %.3f %s (%d endpoints)" [dict get $group slack] $key [dict get $group endpoints]
  }] \
  "cells $cells" \
  "buffers $buffers" \
  "flops $flops" \
  "cell_area_um2 [format %.0f $cell_area]" \
  "macro_area_um2 [format %.0f $macro_area]" \
  "row_utilization_pct [format %.1f [expr {100.0 * $cell_area / $row_area}]]" \
  "core_utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"]
# Insertion delay and physical skew without derates, over the register clock pins at each
# corner as report_clock_latency gives them, and the latest arrival at each SRAM clock pin.
if {$tree_built} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach corner {slow fast} {
    utl::teeStringBegin
    report_clock_latency -scenes $corner
    set latency_log [utl::teeStringEnd]
    if {[regexp {([-0-9.]+)\s+([-0-9.]+) latency\s+([-0-9.]+) skew} $latency_log -> early late skew]} {
      lappend summary "clock_latency_${corner}_ns $early to $late" "clock_skew_${corner}_ns $skew"
    }
  }
  foreach pin [get_pins -quiet */A_CLK] {
    foreach vertex [$pin vertices] {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
      if {$path ne "NULL"} {
        lappend summary "clock_arrival_slow_ns [format %.3f [sta::time_sta_ui [$path arrival]]] [get_full_name $pin]"
      }
    }
  }
}

set out [open $report w]
foreach line $summary {
  puts "report: $line"
  puts $out $line
}
close $out
report_checks -scenes slow -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 -sort_by_slack >> $report
