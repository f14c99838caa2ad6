# One 20 um TopMetal2 segment, starting at a cell pin, joins the routing of the first routed
# signal net in a copy of the database.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]

foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 0} {
    break
  }
}
set box [[lindex [$net getITerms] 0] getBBox]
set x [$box xMin]
set y [$box yMin]

set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y
$encoder end

puts "added a TopMetal2 segment to [$net getName]"
write_db $::env(DAMAGED_ODB)
