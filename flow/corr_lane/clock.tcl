# Once the tree exists the constraints are read again: port budgets then count from the
# mean clock arrival and the pre-tree setup allowance drops out. Repair follows here, since
# the stock repair in the tree step would run on the old constraints.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set balance_cell sg13g2_buf_16

proc ::is_clock_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc ::is_clock_gate {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc ::late_rise {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return {}
  }
  return [sta::time_sta_ui [$path arrival]]
}

set step 0.1

# branch balance
# The builder balances the free register tree against the branches behind the two clock
# gates and the SRAMs only coarsely, and leaves it about a buffer early. Each sink is traced
# back to the buffer that the clock port feeds, and a branch without clock gates whose median
# arrival lies over half a buffer ahead of the latest group gets one more buffer at its root.
set port_net [[$block findBTerm core_clk] getNet]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  set gated_roots {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {!([$master isSequential] || [$master isBlock]) || [is_clock_gate $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set root $iterm
      set gated 0
      while {[$root getNet] ne $port_net} {
        set driver [[$root getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set driver_inst [$driver getInst]
        if {[is_clock_buffer $driver_inst]} {
          set root [$driver_inst findITerm A]
        } else {
          set gated 1
          set root [$driver_inst findITerm CLK]
        }
      }
      if {$gated} {
        dict set gated_roots [$root getName] 1
      }
      set arrival [late_rise $iterm]
      if {$arrival ne ""} {
        dict lappend arrivals [list [$root getName] $gated] $arrival
      }
    }
  }
  set latest 0
  set medians {}
  dict for {group times} $arrivals {
    set median [lindex [lsort -real $times] [expr {[llength $times] / 2}]]
    dict set medians $group $median
    set latest [expr {max($latest, $median)}]
  }
  set delayed 0
  dict for {group median} $medians {
    lassign $group root_name gated
    puts [format "clock balance: %s%s, %d sinks, median %.3f ns" $root_name \
      [expr {$gated ? ", behind a clock gate" : ""}] [llength [dict get $arrivals $group]] $median]
    if {$gated || [dict exists $gated_roots $root_name] || $latest - $median < $step / 2} {
      continue
    }
    insert_buffer -buffer_cell $balance_cell -net [$port_net getName] -load_pins [list [sta::find_pin $root_name]] \
      -buffer_name clock_branch_${round}_$delayed -net_name clock_branch_${round}_$delayed
    incr delayed
  }
  if {!$delayed} {
    break
  }
}

# early sinks
# The builder also hangs a few registers straight on inner branches, where they see about
# one buffer less than their neighbours. Those that arrive over half a buffer before the
# median get a buffer of their own.
estimate_parasitics -placement
sta::worst_slack_cmd max
set times {}
foreach pin [all_registers -clock_pins] {
  set time [late_rise [sta::sta_to_db_pin $pin]]
  if {$time ne ""} {
    lappend times $time
  }
}
set median [lindex [lsort -real $times] [expr {[llength $times] / 2}]]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers 0
  set early {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      incr buffers
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![is_clock_gate $inst]} {
      set time [late_rise $iterm]
      if {$time ne "" && $time < $median - $step / 2} {
        lappend early [sta::find_pin [$iterm getName]]
      }
    }
  }
  if {$buffers && [llength $early]} {
    lassign [[[sta::sta_to_db_pin [lindex $early 0]] getInst] getLocation] x y
    insert_buffer -buffer_cell $balance_cell -net [$net getName] -load_pins $early \
      -buffer_name clock_leaf_$moved -net_name clock_leaf_$moved \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr moved [llength $early]
  }
}
puts [format "clock balance: %d registers on inner branches moved behind a buffer of their own, median %.3f ns" \
  $moved $median]

# leaf sizes
# Leaf buffers whose registers still arrive early by more than 40 ps are made one size
# smaller at a time, which slows them by about that much. The late tail sits beside the
# SRAMs, and no smaller buffer can speed it up.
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
      if {[is_clock_buffer $load] || [is_clock_gate $load] || [[$load getMaster] isBlock]} {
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
    set leaf_median [lindex [lsort -real $times] [expr {[llength $times] / 2}]]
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
