# input diodes
# The lane's abstract carries no antenna values, so the top's router cannot see the gates
# behind a lane input. Each input net gets a diode of its own beside the pin, which covers
# any length of top-level wire on it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  set pin_box [$bterm getBBox]
  set name diode_[regsub -all {[][]} [$bterm getName] _]
  set diode [odb::dbInst_create $block $diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {[$pin_box xMin] - 20 * $dbu}] [$pin_box yMin]
  $diode setPlacementStatus PLACED
  incr diodes
}
global_connect
detailed_placement
check_placement -verbose
puts "input diodes: $diodes"
