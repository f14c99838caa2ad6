# A copy of the final chip with its die 10 um wider to the east stands for a late change that
# moved the outline.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 10 * $dbu}] [$die yMax]]
puts "die now [$die xMin] [$die yMin] [expr {[$die xMax] + 10 * $dbu}] [$die yMax]"
write_db $::env(DAMAGED_ODB)
