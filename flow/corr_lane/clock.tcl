# Once the tree exists the constraints are read again: port budgets then count from the
# mean clock arrival and the pre-tree setup allowance drops out. Repair follows here, since
# the stock repair in the tree step would run on the old constraints.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# The tree's upper nets run on Metal5 and TopMetal1, so the estimate takes Metal5 for clock
# wires rather than the thin layers' default.
set_wire_rc -clock -layer Metal5
estimate_parasitics -placement

set block [ord::get_db_block]
set balance_cell sg13g2_buf_16

proc ::is_clock_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc ::late_rise {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return {}
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc ::median {times} {
  lindex [lsort -real $times] [expr {[llength $times] / 2}]
}

set step 0.1

# branch balance
# Each sink is traced back to its branch, the load of the root buffer that it hangs from: a
# clock gate or the free branch's top buffer. The gate is slower than a buffer, so a branch
# whose median arrival lies over half a buffer ahead of the latest gets one more buffer at
# its top, beside the branch.
set root_net [[[$block findInst clkbuf_root] findITerm X] getNet]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {!([$master isSequential] || [$master isBlock]) || [string match sg13g2_*lgcp_* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set branch $iterm
      while {[$branch getNet] ne $root_net} {
        set driver [[[$branch getNet] getFirstOutput] getInst]
        set branch [$driver findITerm [expr {[is_clock_buffer $driver] ? "A" : "CLK"}]]
      }
      set arrival [late_rise $iterm]
      if {$arrival ne ""} {
        dict lappend arrivals [$branch getName] $arrival
      }
    }
  }
  set latest 0
  dict for {branch times} $arrivals {
    set latest [expr {max($latest, [median $times])}]
  }
  set delayed 0
  dict for {branch times} $arrivals {
    set branch_median [median $times]
    puts [format "clock balance: %s, %d sinks, median %.3f ns" $branch [llength $times] $branch_median]
    if {$latest - $branch_median < $step / 2} {
      continue
    }
    set load [sta::find_pin $branch]
    lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $balance_cell -load_pins [list $load] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_balance_${round}_$delayed -net_name clknet_balance_${round}_$delayed
    incr delayed
  }
  if {!$delayed} {
    break
  }
}

# leaf sizes
# Leaf buffers whose registers still arrive early by more than 40 ps are made one size
# smaller at a time, which slows them by about that much.
estimate_parasitics -placement
sta::worst_slack_cmd max
set times {}
foreach pin [all_registers -clock_pins] {
  set time [late_rise [sta::sta_to_db_pin $pin]]
  if {$time ne ""} {
    lappend times $time
  }
}
set median [median $times]
set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set slowed 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set resized 0
  foreach inst [$block getInsts] {
    if {![is_clock_buffer $inst] || [$inst isDoNotTouch]} {
      continue
    }
    set out_net [[$inst findITerm X] getNet]
    if {$out_net eq "NULL" || [$out_net getSigType] ne "CLOCK"} {
      continue
    }
    set times {}
    set leaf 1
    foreach iterm [$out_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_clock_buffer $load] || [[$load getMaster] isBlock] || [string match sg13g2_*lgcp_* [[$load getMaster] getName]]} {
        set leaf 0
        break
      }
      set time [late_rise $iterm]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {!$leaf || ![llength $times]} {
      continue
    }
    set leaf_median [median $times]
    set size [lsearch $sizes [[$inst getMaster] getName]]
    if {$median - $leaf_median > 0.04 && $size >= 0 && $size < [llength $sizes] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
      incr resized
    }
  }
  incr slowed $resized
  if {!$resized} {
    break
  }
}
puts "clock balance: $slowed leaf buffer steps down"

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
