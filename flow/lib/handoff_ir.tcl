source [file join [file dirname [info script]] handoff_load.tcl]

set block [ord::get_db_block]
set scene [sta::find_scene $corner]

# Cell power comes from the SDC's activity at this corner, pads left out. A lane instance at
# the top draws the power that its own level's report gives, which its abstract does not carry.
set groups [sta::design_power $scene]
set power [expr {[lindex $groups 3] - [lindex $groups 23]}]
set lanes [get_cells -quiet -filter "ref_name == corr_lane" *]
if {[llength $lanes]} {
  set lane_power ""
  set file [open $::env(LANE_REPORT)]
  foreach line [split [read $file] \n] {
    if {[regexp "^handoff_ir corr_lane $corner power_w (\\S+)" $line -> value]} {
      set lane_power $value
    }
  }
  close $file
  if {$lane_power eq ""} {
    error "no corr_lane power at the $corner corner in $::env(LANE_REPORT)"
  }
  foreach lane $lanes {
    set_pdnsim_inst_power -inst [get_full_name $lane] -power $lane_power -corner $corner
  }
  set power [expr {$power + [llength $lanes] * $lane_power}]
}

# A level with supply pads is fed at them. A lane is fed where the chip's TopMetal2 stripes,
# 75.6 um apart, cross its TopMetal1 supply pins, which a bump grid of about that pitch stands for.
set pads 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "PAD_POWER"} {
    incr pads
  }
}
if {$pads} {
  set source_type FULL
} else {
  set_pdnsim_source_settings -bump_dx 76 -bump_dy 76 -bump_size 8
  set source_type BUMPS
}

set summary [list \
  "commit $::env(HANDOFF_COMMIT)" \
  "database $::env(HANDOFF_ODB)" \
  "parasitics $::env(HANDOFF_SPEF)" \
  "sources $source_type" \
  [format "handoff_ir %s %s power_w %.5f" $level $corner $power]]
set details {}
foreach net {VDD VSS} {
  set voltages [file rootname $::env(HANDOFF_REPORT)]_$net.csv
  utl::teeStringBegin
  analyze_power_grid -net $net -corner $corner -source_type $source_type -voltage_file $voltages
  set log [utl::teeStringEnd]
  if {![regexp {Supply voltage\s*:\s*(\S+)} $log -> supply] ||
      ![regexp {Worstcase IR drop\s*:\s*(\S+)} $log -> drop] ||
      ![regexp {Percentage drop\s*:\s*(\S+)} $log -> percent]} {
    error "no IR drop figures for $net in the analysis log"
  }

  # the cell terminal furthest from the supply
  set worst ""
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set distance [expr {abs($voltage - $supply)}]
    if {$worst eq "" || $distance > [lindex $worst 0]} {
      set worst [list $distance $inst $x $y]
    }
  }
  close $file
  lassign $worst distance inst x y
  lappend summary [format "handoff_ir %s %s %s supply_v %.3f worst_drop_mv %.3f drop_pct %.3f at %.1f %.1f %s" \
    $level $corner $net $supply [expr {1000.0 * $drop}] $percent $x $y $inst]
  append details $log
}

set out [open $::env(HANDOFF_REPORT) w]
foreach line $summary {
  puts $line
  puts $out $line
}
puts $out ""
puts -nonewline $out $details
close $out
