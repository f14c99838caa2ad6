source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "one corner to a session, not $corner"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set level [$block getName]
set scene [sta::find_scene $corner]

# workload activity
# The sign-off run's power check reads only the ports' drivers and loads from the SDC and takes
# every pin's activity from its workload run, because a clock of the SDC would toggle at its full
# rate where the workload gates or stops it. Its two files are read here in the same order.
namespace eval ::so {}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(HANDOFF_PORTS)
source $::env(HANDOFF_ACTIVITY)

# Fewer than 95% of the pins annotated, the sign-off floor, means that the workload's names do
# not meet this database.
set pins 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
}
set annotated_pct [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
if {$annotated_pct < 95.0} {
  error [format "the workload gives the activity of %d of %d pins (%.1f%%) in %s" \
    $annotated $pins $annotated_pct $::env(HANDOFF_ACTIVITY)]
}

# A lane instance at the top draws the power that its own level's report gives, which its
# abstract does not carry.
set lane_power ""
set lanes [get_cells -quiet -filter "ref_name == corr_lane" *]
if {[llength $lanes]} {
  set file [open $::env(LANE_REPORT)]
  foreach line [split [read $file] \n] {
    regexp "^handoff_ir corr_lane $corner power_w (\\S+)" $line -> lane_power
  }
  close $file
  if {$lane_power eq ""} {
    error "no corr_lane power at the $corner corner in $::env(LANE_REPORT)"
  }
}

# power of each instance
# PSM adds the power given to an instance to the timer's own, so an instance that draws other
# than the timer's power is given the difference. Pads draw nothing, since their current does
# not flow in the core grid.
set power 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set timed [sta::find_instance [$inst getName]]
  set own [expr {$timed eq "NULL" ? 0.0 : [lindex [sta::instance_power $timed $scene] 3]}]
  if {[$master isPad]} {
    set drawn 0.0
  } elseif {[$master getName] eq "corr_lane"} {
    set drawn $lane_power
  } else {
    set drawn $own
  }
  if {$drawn != $own} {
    psm::set_inst_power $inst $scene [expr {$drawn - $own}]
  }
  set power [expr {$power + $drawn}]
}

# The database holds the resistances that the flow's setRC.tcl gives for timing, per micron
# (Metal1 1.37 ohm a square, each cut 2 ohm), so the kit's own are put back for the analysis.
set layer ""
set file [open $::env(HANDOFF_TECH_LEF)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $line -> ohms]} {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer ne "NULL"} {
      $tech_layer setResistance $ohms
    }
  }
}
close $file

# PSM feeds a net at its block pins whatever the source type, so the lane is fed over the whole
# of its TopMetal1 supply pins and the chip at its supply pads. A net without pins would be fed
# over its whole top layer.
set sources {}
foreach net {VDD VSS} {
  set feeds 0
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      incr feeds [llength [$pin getBoxes]]
    }
  }
  if {$feeds == 0} {
    error "$net has no block pin to be fed at"
  }
  lappend sources "$net $feeds"
}

set summary [list \
  "commit $::env(HANDOFF_COMMIT)" \
  "database $::env(HANDOFF_ODB)" \
  "parasitics $::env(HANDOFF_SPEF)" \
  "activity $::env(HANDOFF_ACTIVITY)" \
  "sources [join $sources {, }] pin shapes" \
  [format "handoff_ir %s %s annotated_pct %.2f of %d pins" $level $corner $annotated_pct $pins] \
  [format "handoff_ir %s %s power_w %.5f" $level $corner $power]]
set details {}
foreach net {VDD VSS} {
  set voltages [file rootname $::env(HANDOFF_REPORT)]_$net.csv
  utl::teeStringBegin
  analyze_power_grid -net $net -corner $corner -source_type FULL -voltage_file $voltages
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
  if {$worst eq ""} {
    error "no cell terminal of $net in $voltages"
  }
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
