# The global route keeps the pad wires from repair with dont_touch, which would also refuse
# the antenna repair after detailed routing a diode on them (ODB-0373 in top 15). The input
# pads' nets and the port nets are released again; the output registers' pad wires keep the
# flag that the placement gave them.
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "c2p"} {
      continue
    }
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      incr released
    }
  }
}
puts "detailed route: $released pad nets released for antenna repair"
