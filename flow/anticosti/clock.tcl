# Once the tree exists the constraints are read again: port budgets then count from the mean
# clock arrival and the pre-tree setup allowance drops out. Repair follows here, since the
# stock repair in the tree step would run on the old constraints.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# group balance
# Each clock gate of the estimator and the trunk's own register tree come out of the builder
# internally tight (about 0.3 ns) but up to 1.6 ns apart, since the builder does not balance
# gated branches, and the lanes' flops lie a lane latency (1.15 to 1.27 ns) behind their pins.
# Each core_clk sink is traced back through the tree's buffers to its group's root: a clock
# gate, the trunk gate, or a macro's own clock pin. Every group whose median arrival lies
# ahead of the latest group's earliest sink gets a chain of buffers at its branch pins.
set block [ord::get_db_block]
set balance_cell sg13g2_buf_4
set lane_latency 1.21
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
  set latest 0.0
  set medians {}
  dict for {root times} $group_times {
    set times [lsort -real $times]
    dict set medians $root [lindex $times [expr {[llength $times] / 2}]]
    set latest [expr {max($latest, [lindex $times 0])}]
  }
  # the target stays that of the first round, so that an overshoot is not chased
  if {$round == 0} {
    set target $latest
  }
  set inserted 0
  dict for {root median} $medians {
    set branches [dict get $group_branches $root]
    set count [expr {max(0, int(($target - $median) / $stage_delay + 0.5))}]
    puts [format "clock balance round %d: %s, %d sinks, median %.3f ns, %d buffers" $round $root \
      [llength [dict get $group_times $root]] $median $count]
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
