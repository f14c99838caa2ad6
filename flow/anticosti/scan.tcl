source $::env(FLOW_LIB)/scan_replace.tcl

# At the top the scan_en port net ends on the pad's bond side, so the scan enables that the
# shared step hung on it move to the pad's core-side output.
set pad_net [[$block findBTerm scan_en] getNet]
set pad_name [lindex [lmap iterm [$pad_net getITerms] {
  if {![[[$iterm getInst] getMaster] isPad]} continue
  [$iterm getInst] getName
}] 0]
if {$pad_name eq ""} {
  utl::error FLW 910 "scan_en has no pad cell"
}
set scan_enable [[[$block findInst $pad_name] findITerm p2c] getNet]
set moved 0
foreach iterm [$pad_net getITerms] {
  if {[[$iterm getMTerm] getName] ne "SCE"} {
    continue
  }
  $iterm disconnect
  $iterm connect $scan_enable
  incr moved
}
puts "scan enables: $moved moved from [$pad_net getName] to [$scan_enable getName]"
