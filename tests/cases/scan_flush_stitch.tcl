# One chain through every scan flop of a copy of the lane, in row order, ending on scan_out
# through a buffer, for the scan flush script before the flow stitches its own chains. Spare
# flops keep their tied inputs, which are dont_touch.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] &&
      ![[[$inst findITerm SCD] getNet] isDoNotTouch]} {
    lassign [$inst getLocation] x y
    lappend flops [list $y $x $inst]
  }
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

set net [[$block findBTerm scan_in] getNet]
foreach entry $flops {
  set inst [lindex $entry 2]
  set scan_input [$inst findITerm SCD]
  $scan_input disconnect
  $scan_input connect $net
  set net [[$inst findITerm Q] getNet]
}

# scan_out is tied low until the chains are stitched
set out_net [[$block findBTerm scan_out] getNet]
foreach iterm [$out_net getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] scan_out_buffer]
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $out_net
lassign [[lindex $flops end 2] getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED

puts "stitched [llength $flops] scan flops from scan_in to scan_out"
write_db $::env(STITCHED_ODB)
write_verilog $::env(STITCHED_NETLIST)
