# worst setup and hold slack through every lane pin, with the lanes flat or as their views
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)

if {[info exists ::env(LANE_VIEW)]} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set names [dict get {
    slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_3p0V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_3p6V_m40C}
  } $corner]
  lassign $names cell_corner sram_corner pad_corner
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
  foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
  }
  read_liberty $::env(LANE_VIEW)
  read_db $::env(TOP_ODB)

  # as sign-off reads it, the parasitics before and after the constraints
  read_spef $::env(TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  read_spef $::env(TOP_SPEF)
} else {
  source [file join [file dirname [info script]] read_flat.tcl]
}

set lanes [get_cells -filter "ref_name == corr_lane" *]
if {[llength $lanes] != 4} {
  error "expected four corr_lane instances, found [llength $lanes]"
}

# A path delay bound also ends on pins without a check, such as the antenna diodes beside the
# lane's inputs, which no view holds, so the worst path to a checked endpoint is taken.
proc worst_slack {pin delay view} {
  set paths [find_timing_paths -path_delay $delay -through $pin -group_path_count 20 -endpoint_path_count 1]
  if {$view && ![llength $paths]} {
    set paths [find_timing_paths -path_delay $delay -to $pin]
  }
  foreach path $paths {
    set end [[$path path] pin]
    if {![$path is_check] && ![$path is_output_delay]} {
      set cell [get_cells -quiet -of_objects $end]
      if {$cell ne "" && [string match sg13g2_antenna* [get_property $cell ref_name]]} continue
    }
    return [list [sta::time_sta_ui [$path slack]] [get_full_name $end]]
  }
  return [list 1e30 -]
}

set view [info exists ::env(LANE_VIEW)]
set out [open $::env(PINS) w]
foreach lane $lanes {
  set name [get_full_name $lane]
  if {$view} {
    set pins [get_pins -of_objects $lane]
  } else {
    set pins [get_pins $name/*]
  }
  foreach pin $pins {
    set port [lindex [split [get_full_name $pin] /] end]
    set direction [get_property $pin direction]
    if {$port eq "core_clk" || $direction ni {input output}} continue
    puts $out [join [list $name $port $direction {*}[worst_slack $pin max $view] {*}[worst_slack $pin min $view]] \t]
  }
}
close $out
puts "lane_pins $mode $corner [expr {$view ? "view" : "flat"}] done"
