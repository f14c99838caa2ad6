# Unplaced cells worth a tenth of the chip core join a copy of the synthesized top.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dfrbp_2]
set core [$block getCoreArea]
set target [expr {0.1 * [$core dx] * double([$core dy])}]
set area [expr {[$master getWidth] * double([$master getHeight])}]
set count [expr {int(ceil($target / $area))}]
for {set k 0} {$k < $count} {incr k} {
  odb::dbInst_create $block $master extra_$k
}
puts "added $count cells"
write_db $::env(DAMAGED_ODB)
