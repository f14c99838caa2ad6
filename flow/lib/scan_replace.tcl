# Flops become their scan twins before the power grid exists, because scan_replace fails
# on IHP once the grid is built.
scan_replace

set plain_flops [get_cells -quiet -filter "ref_name =~ sg13g2_df*" *]
if {[llength $plain_flops] > 0} {
  error "scan replacement left [llength $plain_flops] plain flops, such as [get_full_name [lindex $plain_flops 0]]"
}

# Until the chains are stitched after placement, every scan flop shifts its own output
# back in under scan_en, so that both scan pins are driven and timed from the start.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
  incr scan_flops
}
puts "scan replacement: $scan_flops scan flops, their scan inputs on their own outputs"
