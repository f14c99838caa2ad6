# Once the tree exists the constraints are read again: port budgets then count from the mean
# clock arrival and the pre-tree setup allowance drops out. Repair follows here, since the
# stock repair in the tree step would run on the old constraints.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# group balance
# Each clock gate of the estimator, the trunk's own register tree and each SRAM come out of the
# builder internally tight but apart, since the builder does not balance gated branches. Every
# core_clk sink is traced back through the tree's buffers to its group's root: a clock gate,
# the trunk gate, or a macro's own clock pin. The target is the lane registers' arrival, the
# lanes' clock pins plus the lane's own insertion (LANE_CLOCK_LATENCY, from the lane's routed
# run), and every group whose median lies ahead of it gets a chain of buffers at its branch
# pins. A group behind the target is reported and left, since buffers only add delay.
set block [ord::get_db_block]
set balance_cell sg13g2_buf_4
set lane_latency $::env(LANE_CLOCK_LATENCY)
set stage_delay 0.12

proc ::clock_buffer {inst} {
  expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match clock_trunk_* [$inst getName]]}
}

proc ::late_rise {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return {}
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc ::clock_groups {block lane_latency} {
  set times {}
  set branches {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {!([$master isSequential] || [$master isBlock]) || [string match *lgcp* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set time [late_rise $iterm]
      if {$time eq ""} {
        continue
      }
      if {[$master isBlock]} {
        if {[$master getName] eq "corr_lane"} {
          set time [expr {$time + $lane_latency}]
        }
        dict set branches [$inst getName] [list $iterm]
        dict lappend times [$inst getName] $time
        continue
      }
      set branch $iterm
      while 1 {
        set driver [[$branch getNet] getFirstOutput]
        if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} {
          break
        }
        set branch [[$driver getInst] findITerm A]
      }
      if {$driver eq "NULL"} {
        continue
      }
      set root [[$driver getInst] getName]
      if {[string match *clock_mux* $root]} {
        continue
      }
      if {![dict exists $branches $root] || $branch ni [dict get $branches $root]} {
        dict lappend branches $root $branch
      }
      dict lappend times $root $time
    }
  }
  return [list $times $branches]
}

for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  lassign [clock_groups $block $lane_latency] group_times group_branches
  set medians {}
  set lane_times {}
  dict for {root times} $group_times {
    set times [lsort -real $times]
    dict set medians $root [lindex $times [expr {[llength $times] / 2}]]
    if {[[[$block findInst $root] getMaster] getName] eq "corr_lane"} {
      lappend lane_times {*}$times
    }
  }
  # the target stays that of the first round, so that an overshoot is not chased
  if {$round == 0} {
    if {![llength $lane_times]} {
      utl::error FLW 940 "no corr_lane clock pin was reached by the tree"
    }
    set lane_times [lsort -real $lane_times]
    set target [lindex $lane_times [expr {[llength $lane_times] / 2}]]
  }
  set inserted 0
  dict for {root median} $medians {
    set branches [dict get $group_branches $root]
    set count [expr {max(0, int(($target - $median) / $stage_delay + 0.5))}]
    if {$round == 0 && $median > $target + $stage_delay} {
      puts [format "clock balance: %s lies %.3f ns behind the lane registers" $root [expr {$median - $target}]]
    }
    puts [format "clock balance round %d: %s, %d sinks, median %.3f ns, %d buffers" $round $root \
      [llength [dict get $group_times $root]] $median $count]
    # A clock gate's chain goes ahead of its clock pin, so that the gate's enable check moves
    # with its registers.
    set root_inst [$block findInst $root]
    if {[string match *lgcp* [[$root_inst getMaster] getName]]} {
      set branches [list [$root_inst findITerm CLK]]
    }
    set pins [lmap branch $branches {sta::find_pin [$branch getName]}]
    lassign [[lindex $branches 0] getAvgXY] ok x y
    for {set k 0} {$k < $count} {incr k} {
      set net [[lindex $branches 0] getNet]
      insert_buffer -buffer_cell $balance_cell -net [$net getName] -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_balance_ -net_name clock_balance
      incr inserted
    }
  }
  puts [format "clock balance round %d: target %.3f ns, %d buffers" $round $target $inserted]
  if {!$inserted} {
    break
  }
}
foreach net [$block getNets] {
  if {[string match clock_balance* [$net getName]]} {
    $net setSigType CLOCK
  }
}
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
