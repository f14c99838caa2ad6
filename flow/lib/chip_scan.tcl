proc chip_lanes {block} {
  set names [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "corr_lane"} continue
    $inst getName
  }]]
  lmap name $names {$block findInst $name}
}

# the core-side pin of the pad cell on a port's net: p2c of an input pad, c2p of an output pad
proc pad_core_iterm {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port $port is not in the netlist"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isPad]} {
      continue
    }
    foreach pin {p2c c2p} {
      set core [$inst findITerm $pin]
      if {$core ne "NULL"} {
        return $core
      }
    }
  }
  error "port $port has no pad cell with a core-side pin"
}

# Synthesis flattens the sync_2ff and reset_sync wrappers, and their first register keeps the
# name stage1, which no other module uses.
proc synchronizer_first_stages {block} {
  set stages {}
  foreach inst [$block getInsts] {
    if {[string match {*.stage1$*} [$inst getName]]} {
      dict set stages [$inst getName] 1
    }
  }
  return $stages
}

# A flop's reset counts when its RESET_B net leads back to the core side of the rst_n pad
# through gates, such as the test-mode reset muxes. The search stops at registers and tie
# cells, so a pin tied high or fed by a register output has no reset.
proc reset_from_pad {block inst} {
  set pad_net [[pad_core_iterm $block rst_n] getNet]
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  set nets [list [$pin getNet]]
  set seen {}
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set following {}
    foreach net $nets {
      if {$net eq $pad_net} {
        return 1
      }
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set cell [$driver getInst]
      set master [$cell getMaster]
      if {[$master isPad] || [$master isBlock] || [$master findMTerm CLK] ne "NULL" ||
          [$master findMTerm GATE] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"} {
        continue
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend following [$iterm getNet]
        }
      }
    }
    set nets $following
  }
  return 0
}

proc top_scan_flops {block} {
  lmap inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set inst
  }
}

# the pad or clock mux that a clock pin's net comes from, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isPad] || [string match sg13g2_mux* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set input NULL
    foreach pin {CLK A} {
      set input [$cell findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return [$cell getName]
    }
    set net [$input getNet]
  }
  error "no clock root found within 64 cells"
}

# A lockup latch is transparent while its clock is low, so that what the flop before it
# launched reaches the next flop half a cycle later, whatever the skew between the two.
proc add_lockup_latch {block name clock_net data_net x y} {
  set db [$block getDataBase]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  set high [odb::dbNet_create $block ${name}_reset_high]
  set output [odb::dbNet_create $block ${name}_out]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm Q] connect $output
  foreach cell [list $latch $tie] offset [list 0 [[$latch getMaster] getWidth]] {
    $cell setLocation [expr {$x + $offset}] $y
    $cell setPlacementStatus PLACED
  }
  return $output
}

# The RTL ties off the scan pins that the chains take over, and the tie cell goes with the
# last of its loads.
proc drop_tie_off {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  if {$net eq "NULL"} {
    return
  }
  set left [$net getITerms]
  if {[llength $left] == 1 && [string match sg13g2_tie* [[[[lindex $left 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $left 0] getInst]
    odb::dbNet_destroy $net
  }
}

# Flops are ordered along strips that lie parallel to the end point's pad edge, from the far
# strip to the near one and alternately in each direction, the last strip running towards the
# end point.
proc order_by_strips {insts end_x end_y horizontal strip} {
  if {$horizontal} {
    set across 1
    set along 0
    set end_across $end_y
    set end_along $end_x
  } else {
    set across 0
    set along 1
    set end_across $end_x
    set end_along $end_y
  }
  set far 0
  set sum_along 0.0
  foreach inst $insts {
    set location [$inst getLocation]
    set far [expr {max($far, abs([lindex $location $across] - $end_across))}]
    set sum_along [expr {$sum_along + [lindex $location $along]}]
  }
  set towards [expr {$end_along >= $sum_along / max(1, [llength $insts]) ? 1 : -1}]
  set last_strip [expr {int($far / $strip)}]
  set keyed {}
  foreach inst $insts {
    set location [$inst getLocation]
    set strip_index [expr {int(($far - abs([lindex $location $across] - $end_across)) / $strip)}]
    set direction [expr {($last_strip - $strip_index) % 2 ? -$towards : $towards}]
    lappend keyed [list $strip_index [expr {$direction * [lindex $location $along]}] [$inst getName] $inst]
  }
  lmap item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {lindex $item 3}
}
