source $::env(FLOW_LIB)/chip_scan.tcl
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# the scan input that a net feeds, through the chain's buffers
proc scan_input_on {net} {
  set name [$net getName]
  for {set depth 0} {$depth < 8} {incr depth} {
    set buffer NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      if {[string match scan_hop_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "NULL"} {
      break
    }
    set net [[$buffer findITerm X] getNet]
  }
  error "$name feeds no scan input"
}

proc pad_buffer {block k} {
  [[[pad_core_iterm $block scan_out\[$k\]] getNet] getFirstOutput] getInst
}

# chain 0 ends on a latch after its last flop
set buffer [pad_buffer $block 0]
set last_net [[$buffer findITerm A] getNet]
set last [[$last_net getFirstOutput] getInst]
set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] bad_end_latch]
set latch_out [odb::dbNet_create $block bad_end_latch_out]
[$latch findITerm D] connect $last_net
[$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
[$latch findITerm RESET_B] connect [[[$block findInst scan_lockup_0_0] findITerm RESET_B] getNet]
[$latch findITerm Q] connect $latch_out
[$buffer findITerm A] connect $latch_out

# chain 1 ends on a synchronizer's first stage, taken out of its place in a chain
set buffer [pad_buffer $block 1]
set last_net [[$buffer findITerm A] getNet]
set root [clock_root [[[[$last_net getFirstOutput] getInst] findITerm CLK] getNet]]
foreach name [dict keys [synchronizer_first_stages $block]] {
  set stage [$block findInst $name]
  if {[clock_root [[$stage findITerm CLK] getNet]] eq $root} {
    break
  }
}
[scan_input_on [[$stage findITerm Q] getNet]] connect [[$stage findITerm SCD] getNet]
[$stage findITerm SCD] connect $last_net
[$buffer findITerm A] connect [[$stage findITerm Q] getNet]

# chain 2 leaves its lane with no lockup latch
set latch [$block findInst scan_lockup_2_0]
set lane_out [[$latch findITerm D] getNet]
[scan_input_on [[$latch findITerm Q] getNet]] connect $lane_out
odb::dbInst_destroy $latch

# chain 2 also ends on a flop whose reset is tied off
set last [[[[[pad_buffer $block 2] findITerm A] getNet] getFirstOutput] getInst]
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] bad_end_reset_tie]
set high [odb::dbNet_create $block bad_end_reset_high]
[$tie findITerm L_HI] connect $high
[$last findITerm RESET_B] connect $high

# chain 3 forks: a flop takes its scan input from two places back, and the flop it skips
# leaves the rest of the chain with no driver
set net [[[$block findInst scan_lockup_3_0] findITerm Q] getNet]
for {set step 0} {$step < 40} {incr step} {
  set net [[[[scan_input_on $net] getInst] findITerm Q] getNet]
}
set skipped [[scan_input_on $net] getInst]
set forked [[scan_input_on [[$skipped findITerm Q] getNet]] getInst]
[$forked findITerm SCD] connect $net

# a scan enable on the bond side of the scan_en pad
foreach inst [top_scan_flops $block] {
  if {[string match u_est* [$inst getName]]} {
    [$inst findITerm SCE] connect [[$block findBTerm scan_en] getNet]
    break
  }
}

write_db $::env(DAMAGED_ODB)
