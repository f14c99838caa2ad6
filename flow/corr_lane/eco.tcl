source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/5_route.odb
read_sdc $::env(ECO_SOURCE)/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

proc eco_slacks {label} {
  global slow fast
  set setup [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
  set hold_slow [sta::time_sta_ui [sta::worst_slack_scene $slow min]]
  set hold_fast [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
  puts [format "eco %s: setup %.3f ns (TNS %.3f), hold slow %.3f ns, hold fast %.3f ns" \
    $label $setup $tns $hold_slow $hold_fast]
}

# Extracted parasitics reach the timer only through a SPEF, which is written and read back.
# The kit's extraction rules are nominal, and sign-off times the slow corner with 1.12 times
# their capacitance and the fast corner with 0.88 times (C_UNIT), so each corner reads a copy
# scaled alike. Read unscaled, lane 15 (release run 6) left this stage at +0.345 ns and came
# to +0.086 ns at sign-off on the accumulator path, whose weak drivers carry 38 to 73 fF of
# wire (acc_rdata[2] Q, _31360_ o21ai_1, _31368_ nand3_1), which the repair had not sized.
proc extract_wires {} {
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  set spef_file [open $spef]
  set text [read $spef_file]
  close $spef_file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
      error "eco: $spef has no C_UNIT of 1 PF"
    }
    set corner_spef [file rootname $spef]_$corner.spef
    set corner_file [open $corner_spef w]
    puts -nonewline $corner_file $scaled
    close $corner_file
    read_spef -corner $corner $corner_spef
  }
}

# A net that the repairs below change loses its SPEF parasitics and would then be timed with no
# wire at all: in a trial on lane 15, sizing four cells of the accumulator path took its slack
# from 0.208 to 0.447 ns here. Placement estimates are set up first, and the SPEF is read over
# them, so that only the changed nets take the estimate.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_wires
eco_slacks before

remove_fillers

# Output buffers at the lane's pins
# The port buffers of global placement end wherever timing pulls them, and repair then drives
# the port from a repeater up to 300 um inside the lane (lane 14: u_lane2 est_rd_data[25] from
# wire4317, sg13g2_buf_8, with 58 fF of the lane's wire before the pin). A view measures that
# output with the chip's load lumped at the pin, but the chip's timer drives its own wire
# through the lane's wire resistance, and its slew at the far end came out 0.10 ns sharper
# than flat timing's (0.373 against 0.469 ns at the slow corner), 57 ps kinder in setup. A
# buffer at each output pin leaves no lane wire between the driver and the chip's wire, so
# that the view's arc is one cell's, as flat timing sees it. Each goes in at its pin's
# location and is legalized into the nearest free sites.
# They are kept from the repairs below, whose buffer removal would take them out again.
set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] 1
}
buffer_ports -outputs -buffer_cell sg13g2_buf_8
set port_buffer_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $insts_before [$inst getName]]} {
    lappend port_buffer_insts $inst
    $inst setDoNotTouch 1
  }
}
set port_buffers [llength $port_buffer_insts]
set output_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} {
    incr output_ports
  }
}
if {$port_buffers != $output_ports} {
  error "eco: $port_buffers output buffers for $output_ports output ports"
}

# The legalizer alone put lane 14's buffers 8 to 75 um from their pins (median 63 um), since
# the sites beside the pins are taken. Each buffer therefore gets a site of the row nearest its
# pin, packed from the core's edge inward, and stays locked while the legalizer moves the cells
# that it lands on.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set edge_tolerance [expr {2 * $dbu}]
set row_ends [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if {![dict exists $row_ends $y]} {
    dict set row_ends $y [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient] 0 0]
  } else {
    lassign [dict get $row_ends $y] x0 x1 y1 orient
    dict set row_ends $y [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}] $y1 $orient 0 0]
  }
}
foreach inst $port_buffer_insts {
  set bterm [lindex [[[$inst findITerm X] getNet] getBTerms] 0]
  set pin [$bterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  if {$px >= [$core xMax] - $edge_tolerance} {
    set side east
  } elseif {$px <= [$core xMin] + $edge_tolerance} {
    set side west
  } else {
    error "eco: output [$bterm getName] is not on the lane's east or west edge"
  }
  set best {}
  dict for {y row} $row_ends {
    lassign $row x0 x1 y1 orient east_used west_used
    set used [expr {$side eq "east" ? $east_used : $west_used}]
    set cost [expr {abs(($y + $y1) / 2 - $py) + ($used + 0.5) * $width + \
      ($side eq "east" ? [$core xMax] - $x1 : $x0 - [$core xMin])}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $y]
    }
  }
  set y [lindex $best 1]
  lassign [dict get $row_ends $y] x0 x1 y1 orient east_used west_used
  if {$side eq "east"} {
    incr east_used
    set x [expr {$x1 - $east_used * $width}]
  } else {
    set x [expr {$x0 + $west_used * $width}]
    incr west_used
  }
  dict set row_ends $y [list $x0 $x1 $y1 $orient $east_used $west_used]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $port_buffer_insts {
  $inst setPlacementStatus PLACED
}
puts "eco: $port_buffers output buffers at the lane pins"

# the furthest output buffer from its pin, once legalized
proc port_buffer_reach {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set far 0
  foreach inst $insts {
    set bterm [lindex [[[$inst findITerm X] getNet] getBTerms] 0]
    set pin [$bterm getBBox]
    set cell [$inst getBBox]
    set d [expr {abs(([$cell xMin] + [$cell xMax] - [$pin xMin] - [$pin xMax]) / 2.0) +
                 abs(([$cell yMin] + [$cell yMax] - [$pin yMin] - [$pin yMax]) / 2.0)}]
    set far [expr {max($far, $d / $dbu)}]
  }
  return $far
}
puts [format "eco: output buffers at most %.1f um from their pins" [port_buffer_reach $port_buffer_insts]]

# Sign-off reads the slow corner with 12% more wire capacitance than this extraction, which
# put an SRAM output over its 64 fF limit (69.7 fF on u_hist A_DOUT[22]), so design repair
# keeps 20% in hand.
set ::env(CAP_MARGIN) 20
set ::env(SLEW_MARGIN) 20
repair_design_helper

# The kit's SRAM Liberty, which the flow reads, gives the macro outputs no capacitance limit,
# so design repair leaves them; sign-off holds them to 64 fF. The margin above did not reach
# them (lane 3: u_hist A_DOUT[25] at 65.5 fF over a 292 um net). Each SRAM output whose load
# lies further than SRAM_SPAN_UM from its pin gets a buffer halfway, which halves the wire
# that the macro drives (about 0.2 fF/um on Metal2 and Metal3).
set sram_span_um 150
set sram_buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] ok dx dy
    set far 0
    set far_xy [list $dx $dy]
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      lassign [$load getAvgXY] ok x y
      set d [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$d > $far} {
        set far $d
        set far_xy [list $x $y]
      }
    }
    if {$far <= $sram_span_um * $dbu} {
      continue
    }
    lassign $far_xy lx ly
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
      -location [list [expr {($dx + $lx) / 2.0 / $dbu}] [expr {($dy + $ly) / 2.0 / $dbu}]] \
      -buffer_name eco_sram_buf_
    incr sram_buffers
  }
}
puts "eco: $sram_buffers SRAM outputs buffered halfway to loads further than $sram_span_um um"

# Setup first, then hold, on the extracted wires. The hold margin is twice the flow's, since
# every net is routed again afterwards and sign-off reads the fast corner with minimum RC.
set ::env(HOLD_SLACK_MARGIN) 0.1

# Setup repair aims at 0.7 ns. Routing every net again and sign-off's parasitics took lane 14
# from 0.458 ns here to +0.339 ns at this stage's end and +0.076 ns at sign-off (accumulator
# read to write data, an o21ai_1 whose load grew from 25.5 to 36.6 fF when it moved), where
# the lane must keep +0.244 ns; lane 15 came out at +0.269 ns from 0.5 to 0.615 ns here. On
# lane 14's database this repair sized up 6 cells on the 3 endpoints under 0.7 ns and left
# them there (RSZ-0062), so the margin does not by itself close the loss of the route.
set ::env(SETUP_SLACK_MARGIN) 0.7
repair_timing_helper -setup

# Hold repair keeps 0.5 ns of setup slack on the paths that it delays, about what routing
# every net again and sign-off's parasitics can take. Without it, a 0.64 ns delay cell for an
# SRAM data input went on a start net shared with the shape unit, and that path missed setup
# at sign-off by 0.027 ns (lane 8, acc_wdata[43] to u_shape.prompt_two[4]).
set ::env(SETUP_SLACK_MARGIN) 0.5

# SRAM inputs
# The wires from the band to the SRAM pins are up to 600 um long, and routing every net again
# moved their hold slack by up to 84 ps between lane 12 and lane 13 (acc_wdata[1] to u_acc
# A_DIN[1], +0.104 and +0.020 ns at sign-off). A lighter wire costs twice there, because the
# SRAM's hold time grows as the data edge gets sharper. Hold repair keeps 0.1 ns more on the
# SRAM inputs, as hold uncertainty on their clock pins, which is taken off after the repair.
set sram_hold_extra 0.1
set route_sdc [open $::env(ECO_SOURCE)/5_route.sdc]
set route_constraints [read $route_sdc]
close $route_sdc
if {![regexp {set_clock_uncertainty -setup ([0-9.]+)} $route_constraints -> clock_setup_uncertainty] ||
    ![regexp {set_clock_uncertainty -hold ([0-9.]+)} $route_constraints -> clock_hold_uncertainty]} {
  error "eco: no clock uncertainty in $::env(ECO_SOURCE)/5_route.sdc"
}
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clock_pins [get_pins [$inst getName]/A_CLK]
  }
}
if {![llength $sram_clock_pins]} {
  error "eco: no SRAM clock pin"
}
# a pin's uncertainty replaces the clock's for both checks, so setup keeps the clock's value
set_clock_uncertainty -setup $clock_setup_uncertainty $sram_clock_pins
set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $sram_hold_extra}] $sram_clock_pins
repair_timing_helper -hold
unset_clock_uncertainty -setup -hold $sram_clock_pins
foreach inst $port_buffer_insts {
  $inst setDoNotTouch 0
}

source $::env(PROJECT_ROOT)/flow/corr_lane/sram_diodes.tcl
place_sram_diodes data
detailed_placement
check_placement -verbose
puts [format "eco: output buffers at most %.1f um from their pins after the repairs" [port_buffer_reach $port_buffer_insts]]

# A routed database read from disk cannot be routed incrementally here: the router took its
# own wires to ports and SRAM pins for non-orthogonal ones (DRT-1010), and with guides for
# every net it did not converge. Every signal wire is routed again instead.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $destroyed signal nets to route again"

source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter 64 -verbose 1

# antenna repair as in the routing step
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
check_sram_diodes

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is written first, since extraction drops the router's patches.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
extract_wires
eco_slacks after

file copy -force $::env(ECO_SOURCE)/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
file copy -force $::env(ECO_SOURCE)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
