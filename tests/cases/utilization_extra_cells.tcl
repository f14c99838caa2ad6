# Unplaced cells of 600,000 um2, about a tenth of the chip core, join a copy of the synthesized top.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_dfrbp_2]
set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
set count [expr {int(ceil(600000.0 / $area))}]
for {set k 0} {$k < $count} {incr k} {
  odb::dbInst_create $block $master extra_$k
}
puts "added $count cells"
write_db $::env(DAMAGED_ODB)
