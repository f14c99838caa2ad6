source $::env(FLOW_LIB)/chip_scan.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "check_scan_chains: FAIL $message"
}

# what a net feeds in a chain, through buffers and delay cells that repair put in:
# scan inputs of flops, lockup latches, lane scan inputs and the scan_out pads
proc chain_sinks {net} {
  global out_pads
  set sinks {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set following {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_sdf* $master] && $pin eq "SCD" ||
            [string match sg13g2_dll* $master] && $pin eq "D" ||
            $master eq "corr_lane" && $pin eq "scan_in" ||
            [dict exists $out_pads $inst]} {
          lappend sinks $iterm
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
          lappend following [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $following
  }
  return $sinks
}

set lanes [chip_lanes $block]
if {[llength $lanes] != 4} {
  fail "expected four corr_lane instances, found [llength $lanes]"
  exit 1
}
set first_stages [synchronizer_first_stages $block]
set visited {}
set out_pads {}
for {set k 0} {$k < 4} {incr k} {
  dict set out_pads [[pad_core_iterm $block scan_out\[$k\]] getInst] $k
}

# each chain from its scan_in pad to its scan_out pad
set lengths {}
for {set k 0} {$k < 4} {incr k} {
  set net [[pad_core_iterm $block scan_in\[$k\]] getNet]
  set lane_seen 0
  set flops 0
  set latches 0
  set last NULL
  set ended 0
  while {$net ne "NULL"} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      if {[llength $sinks] > 1} {
        fail "chain $k: [$net getName] feeds [llength $sinks] scan inputs: [join [lmap sink $sinks {[$sink getInst] getName}] {, }]"
      } else {
        fail "chain $k: [$net getName] feeds no scan input, so the chain stops before scan_out\[$k\]"
      }
      break
    }
    set sink [lindex $sinks 0]
    set inst [$sink getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $visited $name]} {
      fail "chain $k: $name is reached again, after chain [dict get $visited $name]"
      break
    }
    dict set visited $name $k

    if {[[$inst getMaster] isPad]} {
      if {![dict exists $out_pads $inst] || [dict get $out_pads $inst] != $k} {
        fail "chain $k ends on the pad $name, not on scan_out\[$k\]"
      }
      set ended 1
      break
    }
    if {$master eq "corr_lane"} {
      if {$name ne [[lindex $lanes $k] getName] || $flops || $latches} {
        fail "chain $k enters $name after $flops top flops, where it should start in [[lindex $lanes $k] getName]"
      }
      set lane_seen 1
      set last $inst
      set net [[$inst findITerm scan_out] getNet]
      continue
    }
    if {[string match sg13g2_dll* $master]} {
      set clock [[$inst findITerm GATE_N] getNet]
      if {$last eq "NULL"} {
        set launch NULL
      } elseif {[[$last getMaster] getName] eq "corr_lane"} {
        set launch [$last findITerm core_clk]
      } else {
        set launch [$last findITerm CLK]
      }
      if {$launch eq "NULL" || $clock eq "NULL" || [clock_root $clock] ne [clock_root [$launch getNet]]} {
        fail "chain $k: lockup latch $name is not clocked from the root of what launches into it"
      }
      set reset [[$inst findITerm RESET_B] getNet]
      if {$reset eq "NULL" || [$reset getFirstOutput] eq "NULL" || ![string match sg13g2_tiehi* [[[[$reset getFirstOutput] getInst] getMaster] getName]]} {
        fail "chain $k: lockup latch $name has RESET_B not tied high"
      }
      incr latches
      set last $inst
      set net [[$inst findITerm Q] getNet]
      continue
    }

    # a scan flop
    if {$last ne "NULL" && [[$last getMaster] getName] eq "corr_lane"} {
      fail "chain $k: the exit of [$last getName] reaches $name with no lockup latch"
    } elseif {$last ne "NULL" && [string match sg13g2_sdf* [[$last getMaster] getName]] &&
              [clock_root [[$last findITerm CLK] getNet]] ne [clock_root [[$inst findITerm CLK] getNet]]} {
      fail "chain $k: [$last getName] and $name have different clock roots and no lockup latch between them"
    }
    incr flops
    set last $inst
    set net [[$inst findITerm Q] getNet]
  }

  if {!$lane_seen} {
    fail "chain $k does not pass through [[lindex $lanes $k] getName]"
  }
  if {$ended} {
    if {$last eq "NULL"} {
      fail "chain $k joins its pads directly"
    } elseif {![string match sg13g2_sdf* [[$last getMaster] getName]]} {
      fail "chain $k ends on [$last getName], not on a top flop"
    } elseif {[dict exists $first_stages [$last getName]]} {
      fail "chain $k ends on the synchronizer first stage [$last getName]"
    } elseif {![reset_from_pad $block $last]} {
      fail "chain $k ends on [$last getName], a flop that rst_n does not clear"
    }
  }
  lappend lengths $flops
  set end [expr {$ended ? "scan_out\[$k\]" : "an open end"}]
  set last_name [expr {$last eq "NULL" ? "none" : [$last getName]}]
  puts "check_scan_chains: chain $k: scan_in\[$k\], [[lindex $lanes $k] getName], $flops top flops and $latches lockup latches to $end, the last $last_name"
}

# every top flop and latch on a chain, every scan enable from the scan_en pad
set flops [top_scan_flops $block]
set missing [lmap inst $flops {
  if {[dict exists $visited [$inst getName]]} continue
  $inst getName
}]
if {[llength $missing]} {
  fail "[llength $missing] of [llength $flops] top scan flops are on no chain, such as [lindex $missing 0]"
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_dll* [[$inst getMaster] getName]] && ![dict exists $visited [$inst getName]]} {
    fail "latch [$inst getName] is on no chain"
  }
}
set enable [[pad_core_iterm $block scan_en] getNet]
set off_enable {}
foreach pin [concat [lmap inst $flops {$inst findITerm SCE}] [lmap lane $lanes {$lane findITerm scan_en}]] {
  set net [$pin getNet]
  for {set hops 0} {$net ne "NULL" && $net ne $enable && $hops < 64} {incr hops} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net ne $enable} {
    lappend off_enable [[$pin getInst] getName]
  }
}
if {[llength $off_enable]} {
  fail "scan enables off the scan_en pad's core side: [llength $off_enable], such as [lindex $off_enable 0]"
}

# Lanes are equal copies, so the chains are balanced when their top parts are.
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 0.01 * [tcl::mathfunc::max {*}$lengths]} {
  fail "the chains' top parts differ by $spread flops ([join $lengths {, }])"
}

if {[llength $failures]} {
  puts "check_scan_chains: [llength $failures] failures in [file tail $::env(CHECK_ODB)]"
  exit 1
}
puts "check_scan_chains: [file tail $::env(CHECK_ODB)] has four chains of [join $lengths {, }] top flops behind their lanes"
