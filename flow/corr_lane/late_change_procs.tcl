proc late_slacks {label} {
  global slow fast
  set setup [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
  set hold_slow [sta::time_sta_ui [sta::worst_slack_scene $slow min]]
  set hold_fast [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
  puts [format "late change %s: setup %.3f ns (TNS %.3f), hold slow %.3f ns, hold fast %.3f ns" \
    $label $setup $tns $hold_slow $hold_fast]
}

proc late_smooth_paths {} {
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay max -fields {slew cap} -digits 3
  report_checks -path_delay max -group_path_count 1 -format end -fields {slew cap} \
    -to [get_pins -quiet {u_shape.word_smooth*/D}]
  report_checks -path_delay max -fields {slew cap} -digits 3 \
    -to [get_pins -quiet {u_shape.word_smooth*/D}]
}

# Only unlocked cells move in legalization: the new cells, and cells of the lane that a
# repair resized. With a window (um), the cells beside a resized cell of the lane, up to the
# window away in its row and the rows above and below, may move as well. With every neighbour
# locked, a resized cell went to the nearest free site instead: on lane 15 the second repair's
# cells moved up to 32 um (_30131_ 32.3, acc_rdata[2] 29.7, late_32 28.5 um), and routing their
# nets again cost the update path 0.16 ns (+0.059 to -0.104 ns).
proc late_legalize {free {window 0}} {
  set boxes {}
  if {$window > 0} {
    set dbu [$::block getDbUnitsPerMicron]
    set dx [expr {round($window * $dbu)}]
    foreach name $::late_resized {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} continue
      set box [$inst getBBox]
      set dy [expr {[$box yMax] - [$box yMin]}]
      lappend boxes [list [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
  }
  set locked {}
  set neighbours 0
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $free [$inst getName]]} {
      continue
    }
    set near 0
    if {[llength $boxes]} {
      set box [$inst getBBox]
      foreach window_box $boxes {
        lassign $window_box x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      incr neighbours
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
  if {$window > 0} {
    puts "late change: $neighbours cells beside [llength $boxes] resized cells may move in legalization"
  }
  detailed_placement
  foreach name $locked {
    [$::block findInst $name] setPlacementStatus PLACED
  }
}

# timing repair
# The new logic runs a subtractor, the shift mux and an adder in series behind the lane's
# history mux, and its cells land wherever the legalizer finds room, so the repair may size
# and buffer along the whole path, the lane's cells included. The margin stays below the
# lane's own slack (+0.251 ns), since at 0.5 ns the repair strung 14 rebuffers on an
# accumulator path and left it at -0.18 ns, and at 0.3 ns 20 on an update path that it left
# at -0.13 ns. The repair is run once more on the extracted wires of the ECO's route.
proc late_repair {setup_margin} {
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set ::env(CAP_MARGIN) 20
  set ::env(SLEW_MARGIN) 20
  repair_design_helper
  # no buffer of the lane may be removed, since placement keeps every start cell
  repair_timing -setup -sequence "sizeup,swap,buffer" -setup_margin $setup_margin -repair_tns 100 -verbose
  set changed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend ::late_new $inst
      dict set ::free $name 1
      incr changed
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      if {![dict exists $::free $name]} {
        lappend ::late_resized $name
      }
      dict set ::free $name 1
      incr changed
    }
  }
  late_legalize $::free 10
  puts "late change: repair changed $changed cells, [llength $::late_new] cells added in all,\
    [llength $::late_resized] cells of the lane resized"
  return $changed
}

# The first session routes every signal wire again, since the start database carries no
# guides for an incremental global route.
proc late_route {} {
  set destroyed 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "late change: $destroyed signal nets to route again"

  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_late.rpt
  late_detail 5_4_late
}

# detailed route and antennas
proc late_detail {stem} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_$stem.log -droute_end_iter 64 -verbose 1]
  late_detailed_route $route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    late_detailed_route $route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
}

# The strip between the die's left edge and the core stays empty on every layer, as in the
# frozen lane, whose abstract's obstruction starts at the core. Run late 5 put a via there,
# and the lane's LEF then differed from the one that the chip was built with. The strip is
# blocked for the detailed router only, since the global router takes the blocked strip out
# of the edge gcells and then fails on congestion there.
proc late_detailed_route {route_args} {
  set die [$::block getDieArea]
  set core [$::block getCoreArea]
  set keepouts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0 || [$layer getType] eq "CUT"} {
      lappend keepouts [odb::dbObstruction_create $::block $layer [$die xMin] [$die yMin] [$core xMin] [$die yMax]]
    }
  }
  detailed_route {*}$route_args
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
}

# Sign-off times the slow corner at 1.12 times the extracted capacitance, since the kit's
# extraction rules are nominal only, so the ECO scales its own extraction alike. On run late 4
# the update path read +0.163 ns unscaled and -0.058 ns at sign-off, and -0.06 ns scaled.
proc late_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $spef
  read_spef $spef

  # A second adjust_rc with the same factors leaves a session's second extraction unscaled,
  # so the factors are set back to 1 after each use. Without that, late 6's update path read
  # +0.060 ns at the end of its second session, where sign-off read -0.155 ns.
  adjust_rc -cc_factor 1 -gndc_factor 1
}
