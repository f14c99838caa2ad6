# Once the tree exists the constraints are read again: port budgets then count from the mean
# clock arrival and the pre-tree setup allowance drops out. Repair follows here, since the
# stock repair in the tree step would run on the old constraints.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# SRAM clock pins
# Each SRAM's clock pin goes onto the nearest leaf net of its region's register tree that
# drives fewer than eight pins, so that the SRAM is clocked with the registers around it.
set block [ord::get_db_block]
foreach iterm $::sram_clock_pins {
  lassign [$iterm getAvgXY] ok px py
  set best "NULL"
  foreach inst [$block getInsts] {
    if {![string match clkbuf_*clock_registers_* [$inst getName]]} {
      continue
    }
    set leaf_net [[$inst findITerm X] getNet]
    set loads [lmap load [$leaf_net getITerms] {
      if {[$load getIoType] ne "INPUT"} continue
      set load
    }]
    if {[llength $loads] >= 8 || [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 941 "no leaf of a register tree for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "clock tree: %s on %s, %.0f um away" [[$iterm getInst] getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}
estimate_parasitics -placement

# group balance
# The builder balances neither the register regions, the branches behind the estimator's
# clock gates and the SRAMs against each other nor any of them against the lane registers.
# Every core_clk sink is traced back through the tree's buffers to its group's root: a clock
# gate or a region's chain, and from there to the branch of clock_top that it hangs on. The
# target is the lane registers' arrival, the lanes' clock pins plus the lane's own insertion
# (LANE_CLOCK_LATENCY). Delay is added from the top down, so that as many sinks as possible
# share it: first ahead of clock_top, as much as the latest branch allows, then ahead of each
# branch as much as its latest group allows, and last ahead of a group that still lies more
# than a stage ahead.
# A group behind the target is reported and left, since buffers only add delay.
set balance_cell sg13g2_buf_4
set lane_latency $::env(LANE_CLOCK_LATENCY)
set stage_delay 0.12

# the builder's buffers and the balance chains, up to the first buffer of the trunk's own
proc ::clock_buffer {inst} {
  set name [$inst getName]
  expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] &&
    (![string match clock_* $name] || [string match clock_balance_* $name])}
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
      if {[$master getName] eq "corr_lane"} {
        dict set branches [$inst getName] [list $iterm]
        dict lappend times [$inst getName] [expr {$time + $lane_latency}]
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

# the branch of clock_top that an instance hangs on
proc ::top_branch {block inst} {
  while 1 {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      return ""
    }
    set driver [[[$input getNet] getFirstOutput] getInst]
    if {[$driver getName] eq "clock_top"} {
      return $inst
    }
    set inst $driver
  }
}

# lanes behind the latest group
# The estimator's main clock gate has 645 registers over a wide area, and its tree arrived
# 0.24 ns after the lane registers (top 22), which the chains below cannot take back: the
# top's skew was 0.699 ns against 0.6 ns. The lanes' branch is delayed to the latest group's
# median first, and every other group is then balanced to the lanes as before, at the cost of
# that much more insertion delay.
estimate_parasitics -placement
sta::worst_slack_cmd max
lassign [clock_groups $block $lane_latency] group_times group_branches
set lane_times {}
set latest_group 0.0
dict for {root times} $group_times {
  set times [lsort -real $times]
  if {[[[$block findInst $root] getMaster] getName] eq "corr_lane"} {
    lappend lane_times {*}$times
  } else {
    set latest_group [expr {max($latest_group, [lindex $times [expr {[llength $times] / 2}]])}]
  }
}
set lane_times [lsort -real $lane_times]
set lane_median [lindex $lane_times [expr {[llength $lane_times] / 2}]]
set lane_count [expr {max(0, int(($latest_group - $lane_median) / $stage_delay + 0.5))}]
set lanes_input [[$block findInst clock_lanes] findITerm A]
lassign [$lanes_input getAvgXY] ok x y
for {set k 0} {$k < $lane_count} {incr k} {
  insert_buffer -buffer_cell $balance_cell -net [[$lanes_input getNet] getName] \
    -load_pins [list [sta::find_pin [$lanes_input getName]]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_balance_lanes_ -net_name clock_balance_lanes
}
puts [format "clock balance: lane registers at %.3f ns, latest group at %.3f ns, %d buffers ahead of clock_lanes" \
  $lane_median $latest_group $lane_count]

for {set round 0} {$round < 5} {incr round} {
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

    # the latest group of each branch of clock_top
    set branch_latest {}
    set branch_sinks {}
    dict for {root median} $medians {
      set branch [top_branch $block [$block findInst $root]]
      if {$branch eq ""} {
        continue
      }
      set branch [$branch getName]
      if {![dict exists $branch_latest $branch] || $median > [dict get $branch_latest $branch]} {
        dict set branch_latest $branch $median
      }
      dict incr branch_sinks $branch [llength [dict get $group_times $root]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $branch_latest]]
    set shared [expr {max(0, int(($target - $latest) / $stage_delay))}]
    set top_input [[$block findInst clock_top] findITerm A]
    lassign [$top_input getAvgXY] ok x y
    for {set k 0} {$k < $shared} {incr k} {
      insert_buffer -buffer_cell $balance_cell -net [[$top_input getNet] getName] \
        -load_pins [list [sta::find_pin [$top_input getName]]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_balance_top_ -net_name clock_balance_top
    }
    puts [format "clock balance: target %.3f ns, latest branch %.3f ns, %d buffers ahead of clock_top" \
      $target $latest $shared]

    # each branch to its latest group
    dict for {branch median} $branch_latest {
      set count [expr {max(0, int(($target - $median) / $stage_delay + 0.5) - $shared)}]
      set input [[$block findInst $branch] findITerm A]
      lassign [$input getAvgXY] ok x y
      for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell $balance_cell -net [[$input getNet] getName] \
          -load_pins [list [sta::find_pin [$input getName]]] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name clock_balance_branch_ -net_name clock_balance_branch
      }
      puts [format "clock balance: branch %s, %d sinks, latest group %.3f ns, %d buffers" $branch \
        [dict get $branch_sinks $branch] $median $count]
    }
    continue
  }
  set inserted 0
  dict for {root median} $medians {
    set branches [dict get $group_branches $root]
    set count [expr {max(0, int(($target - $median) / $stage_delay))}]
    if {$median > $target + $stage_delay} {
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
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] 1
}
repair_timing_helper

# hold buffers off the pad wires
# Hold repair puts its buffer halfway between driver and load. On the pad wires of the west
# and east input pads that point lies in the blocked core margin, beyond the core or over a
# lane, up to 114 rows from the band's end where the pad registers stand, and the legalizer
# reaches 100 (DPL-0036 on hold18237 in top 25). Such a buffer is moved to the input of the
# register at the end of its chain.
set core [$block getCoreArea]
set closed_boxes [lmap blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0.0} continue
  $blockage getBBox
}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend closed_boxes [$inst getBBox]
  }
}
proc ::off_the_rows {core closed_boxes x y} {
  if {$x < [$core xMin] || $x >= [$core xMax] || $y < [$core yMin] || $y >= [$core yMax]} {
    return 1
  }
  foreach box $closed_boxes {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $placed_before [$inst getName]] || ![string match hold* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {![off_the_rows $core $closed_boxes $x $y]} {
    continue
  }
  set target [$inst findITerm X]
  while 1 {
    set loads [lmap iterm [[$target getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set iterm
    }]
    if {![llength $loads]} {
      break
    }
    set load [lindex $loads 0]
    set load_name [[$load getInst] getName]
    if {![string match hold* $load_name] || [dict exists $placed_before $load_name]} {
      set target $load
      break
    }
    set target [[$load getInst] findITerm X]
  }
  if {[$target getIoType] ne "INPUT"} {
    continue
  }
  lassign [$target getAvgXY] ok tx ty
  $inst setLocation $tx $ty
  puts [format "hold buffer %s moved from (%.2f, %.2f) to (%.2f, %.2f) um, at %s" [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $tx] [ord::dbu_to_microns $ty] [$target getName]]
  incr moved
}
puts "hold buffers: $moved moved off the margin, the lanes and the macros"
detailed_placement
check_placement -verbose
