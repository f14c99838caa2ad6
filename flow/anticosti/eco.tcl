source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# Three passes in sessions of their own: the flow's constraints first, on the routed wires, and
# then shift mode, whose hold checks at the pad registers, the lane scan pins and the scan hops
# between domains the flow's own mode cannot see, since there the clock muxes select the pad
# clocks. The shift pass repairs hold only, on placement parasitics, and routes the chip. The
# last pass repairs the flow's constraints again on the wires of that route, and routes again.
set mode $::env(ECO_MODE)
log_cmd read_db $::env(ECO_INPUT)
if {$mode eq "shift"} {
  set ::env(SIGNOFF_MODE) shift
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
} else {
  read_sdc $::env(ECO_SOURCE)/5_route.sdc
}
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_figures {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco %s %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  # counted from the reports, since sta::max_fanout_violation_count crashes on this chip
  set counts {}
  foreach check {-max_slew -max_capacitance -max_fanout} {
    sta::redirect_string_begin
    report_check_types $check -violators
    lappend counts [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
  }
  puts [format "eco %s: %d slew, %d capacitance and %d fanout violations" $label {*}$counts]
}

# Extracted parasitics reach the timer only through a SPEF, which is written and read back.
proc extract_wires {spef} {
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $spef
  log_cmd read_spef $spef
}

# parasitics of the routed chip
define_process_corner -ext_model_index 0 X
if {$mode eq "shift"} {
  estimate_parasitics -placement
} else {
  extract_wires $::env(RESULTS_DIR)/5_4_eco_${mode}_before.spef
}
eco_figures before

# cells and connections before any edit
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}


# pad wires
# The pad wires cross the core margin, which holds no rows, so they are kept from repeaters
# here as in the global route, and released again for the antenna repair. The shift pass
# leaves them free, since the 2 ns minimum at the input pins needs delay on them, which hold
# repair puts beside the register at the wire's core end (top 15: -2.542 ns with them kept).
set pad_nets {}
foreach inst [expr {$mode eq "shift" ? {} : [$block getInsts]}] {
  if {![[$inst getMaster] isPad]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend pad_nets $net
    }
  }
}

# pad input buffers
# A pad input with more loads than the fanout limit, or with a load more than 1.5 mm away, gets
# a buffer just inside the core, and the buffer's net is then free for design repair. In top 16
# the test_mode pad drove the 24 clock gates' test enables and their diodes over the whole
# spine, at a slew of 3.78 ns. In top 22 the scan_in[3] pad drove a lane pin 2.34 mm away at
# 1.382 ns against its limit of 1.2 ns at sign-off, and scan_in[2] one 2.12 mm away.
set pad_reach [expr {1500 * $dbu}]
if {$mode eq "final"} {
  set core [$block getCoreArea]
  set pad_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
  set pad_buffers 0
  foreach net $pad_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isPad]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {
      if {$iterm eq $driver || [$iterm getIoType] ne "INPUT"} continue
      set iterm
    }]
    lassign [$driver getAvgXY] ok x y
    set reach 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok load_x load_y
      set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {[llength $loads] <= 8 && $reach <= $pad_reach} {
      continue
    }
    set x [expr {min(max($x, [$core xMin] + 10 * $dbu), [$core xMax] - 10 * $dbu)}]
    set y [expr {min(max($y, [$core yMin] + 10 * $dbu), [$core yMax] - 10 * $dbu)}]
    set name pad_buffer_[string map {/ _} [[$driver getInst] getName]]
    set buffer [odb::dbInst_create $block $pad_buffer_master $name]
    set buffered [odb::dbNet_create $block ${name}_out]
    $net setDoNotTouch 0
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    $net setDoNotTouch 1
    [$buffer findITerm X] connect $buffered
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "eco: %s drives the %d loads of %s, the farthest %.0f um away" $name [llength $loads] \
      [$net getName] [expr {$reach / double($dbu)}]]
    incr pad_buffers
  }
  puts "eco: $pad_buffers pad input buffers"
}

# design repair
# Sign-off reads the slow corner with about 12% more wire capacitance than this extraction,
# so slew and capacitance are repaired with 20% in hand, as in the lane.
set ::env(CAP_MARGIN) 20
set ::env(SLEW_MARGIN) 20
# The full route of the shift pass cost top 16 0.32 ns of setup (+0.026 to -0.294 ns), and
# sign-off's extraction another 0.36 ns, most of it on nets whose slew was 1.1 to 1.7 ns, within
# the 2.5 ns limit. The last pass therefore repairs slews above 1.25 ns and keeps 0.3 ns of setup
# in hand.
if {$mode eq "final"} {
  set ::env(SLEW_MARGIN) 50
  set ::env(SETUP_SLACK_MARGIN) 0.3
}
if {$mode ne "shift"} {
  repair_design_helper
  eco_figures "after design repair"
}

# macro pins and clock fanout
# The kit's SRAM Liberty, which the flow reads, gives the macro pins no capacitance or slew
# limit, and sign-off holds them to their tables' range (64 fF at the outputs, 0.595 ns at the
# data inputs at the slow corner; top 17: 78 fF and 1.24 ns). Each SRAM output whose load lies
# further than 150 um gets a buffer halfway, as in the lane, and each SRAM input with a single
# load and more than 0.45 ns of slew a buffer beside its pin. A clock buffer that the tree
# builder gave more loads than the fanout limit (16 at two gated roots in top 17) gets a twin
# that takes the eastern half of its loads.
if {$mode eq "final"} {
  set sram_outputs 0
  set sram_inputs 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [$iterm getAvgXY] ok px py
      if {[$iterm getIoType] eq "OUTPUT"} {
        set far 0
        set far_xy [list $px $py]
        foreach load [$net getITerms] {
          lassign [$load getAvgXY] ok x y
          set d [expr {abs($x - $px) + abs($y - $py)}]
          if {$d > $far} {
            set far $d
            set far_xy [list $x $y]
          }
        }
        if {$far <= 150 * $dbu} {
          continue
        }
        lassign $far_xy lx ly
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
          -location [list [expr {($px + $lx) / 2.0 / $dbu}] [expr {($py + $ly) / 2.0 / $dbu}]] \
          -buffer_name eco_sram_out_ -net_name eco_sram_out_net_
        incr sram_outputs
      } elseif {[$iterm getIoType] eq "INPUT" && [llength [$net getITerms]] == 2} {
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL" || [get_property $pin slew_max] <= 0.45} {
          continue
        }
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
          -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
          -buffer_name eco_sram_in_ -net_name eco_sram_in_net_
        incr sram_inputs
      }
    }
  }
  puts "eco: $sram_outputs SRAM outputs and $sram_inputs SRAM inputs buffered"

  set twins 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      continue
    }
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} {
      continue
    }
    set loads [lmap iterm [$out getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      lassign [$iterm getAvgXY] ok x y
      list $x $iterm
    }]
    if {[llength $loads] <= 8} {
      continue
    }
    set twin [odb::dbInst_create $block $master eco_clock_twin_$twins]
    set twin_net [odb::dbNet_create $block eco_clock_twin_${twins}_out]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    set sorted [lsort -integer -index 0 $loads]
    foreach entry [lrange $sorted [expr {[llength $sorted] / 2}] end] {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $twin_net
    }
    lassign [$inst getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    puts "eco: [$inst getName] drove [llength $loads] clock loads, half of them now on eco_clock_twin_$twins"
    incr twins
  }
  eco_figures "after macro pins and clock fanout"
}

if {$mode ne "shift"} {
  # setup, then hold with the flow's margin
  repair_timing_helper -setup
  eco_figures "after setup repair"
}
# The hold margin is twice the flow's, since every net is routed again afterwards.
set ::env(HOLD_SLACK_MARGIN) 0.1
repair_timing_helper -hold
eco_figures "after hold repair"

# lane antenna diodes
# The diodes that the chip's global route put at the lane pins must stay on the pins' nets.
# A lane input whose net lost its diode gets one beside the pin, and each gate newly driven
# by a lane output gets one beside it, as in the chip's route hook.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set input_diodes 0
proc ::has_diode {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      return 1
    }
  }
  return 0
}
proc ::place_diode {block master net x y name} {
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "corr_lane"} {
    continue
  }
  set lane_box [$lane getBBox]
  set lane_centre [expr {([$lane_box xMin] + [$lane_box xMax]) / 2}]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT" && ![has_diode $net]} {
      lassign [$iterm getAvgXY] ok x y
      set x [expr {$x < $lane_centre ? [$lane_box xMin] - 20 * $dbu : [$lane_box xMax] + 20 * $dbu}]
      place_diode $block $diode_master $net $x $y diode_eco_${mode}_$diodes
      incr diodes
      incr input_diodes
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      set old_pins [expr {[dict exists $pins_before [$net getName]] ? [dict get $pins_before [$net getName]] : {}}]
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {$load eq $iterm || ![$load isInputSignal] || [$master isBlock] ||
            [$master getName] eq "sg13g2_antennanp" || [$load getName] in $old_pins} {
          continue
        }
        lassign [[$load getInst] getLocation] x y
        place_diode $block $diode_master $net $x $y diode_eco_${mode}_$diodes
        incr diodes
      }
    }
  }
}
puts "eco: $diodes lane antenna diodes added, $input_diodes of them at lane inputs"

# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The first pass ends here, unrouted, and the shift pass takes its placement.
if {$mode eq "func"} {
  foreach net $pad_nets {
    $net setDoNotTouch 0
  }
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
  exit
}

# routing
# The changed nets alone could not be routed again on the routed chip: the router read its own
# wires at pins and pads back skewed (DRT-1010), and with the rest fixed its first round on top
# 13 grew to 294,000 violations. Every signal wire is routed again instead, as in the lane's
# stage, which on the chip takes about a minute of global and 26 of detailed routing.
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
log_cmd global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# detailed route as in the flow's route stage
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -drc_report_iter_step 5 \
  -output_drc $::env(REPORTS_DIR)/5_4_eco_${mode}_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco_${mode}.log
log_cmd detailed_route {*}$route_args

# antennas
# Nets held since placement (the output registers' pad wires and the scan chains' held nets) are
# freed for the diodes too and held again after, since the repair stops on a held net (top 23:
# ODB-0373 on pad_epoch_strobe).
foreach net $pad_nets {
  $net setDoNotTouch 0
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}
if {[repair_antennas]} {
  log_cmd detailed_route {*}$route_args
}
for {set round 1} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
  repair_antennas
  log_cmd detailed_route {*}$route_args
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is written first, since extraction drops the router's patches.
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
file copy -force $::env(ECO_SOURCE)/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
file copy -force $::env(ECO_SOURCE)/5_route.sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
extract_wires $::env(RESULTS_DIR)/5_4_eco_${mode}_after.spef
eco_figures after
