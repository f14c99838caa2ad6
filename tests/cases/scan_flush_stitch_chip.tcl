# Four chains in a copy of the top, scan_in[k] through half of a quarter of the top's scan flops,
# lane k and a lockup latch, then the other half to scan_out[k], for the scan flush script
# before the flow stitches its own chains.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] &&
      ![[[$inst findITerm SCD] getNet] isDoNotTouch]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set quarter [expr {[llength $flops] / 4}]

proc link {net iterm} {
  $iterm disconnect
  $iterm connect $net
}

set high [odb::dbNet_create $block scan_case_high]
[[odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_case_tie] findITerm L_HI] connect $high

for {set k 0} {$k < 4} {incr k} {
  set net [[[$block findInst u_pad_scan_in_$k] findITerm p2c] getNet]
  set group [lrange $flops [expr {$k * $quarter}] [expr {($k + 1) * $quarter - 1}]]
  set half [expr {[llength $group] / 2}]
  foreach entry [lrange $group 0 [expr {$half - 1}]] {
    set inst [lindex $entry 2]
    link $net [$inst findITerm SCD]
    set net [[$inst findITerm Q] getNet]
  }

  set lane [$block findInst u_lane$k]
  link $net [$lane findITerm scan_in]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_case_lockup_$k]
  [$latch findITerm D] connect [[$lane findITerm scan_out] getNet]
  [$latch findITerm GATE_N] connect [[$lane findITerm core_clk] getNet]
  [$latch findITerm RESET_B] connect $high
  set net [odb::dbNet_create $block scan_case_lockup_out_$k]
  [$latch findITerm Q] connect $net

  foreach entry [lrange $group $half end] {
    set inst [lindex $entry 2]
    link $net [$inst findITerm SCD]
    set net [[$inst findITerm Q] getNet]
  }
  link $net [[$block findInst u_pad_scan_out_$k] findITerm c2p]
  puts "chain $k: [llength $group] top flops and lane $k"
}

write_db $::env(STITCHED_ODB)
write_verilog $::env(STITCHED_NETLIST)
