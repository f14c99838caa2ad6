# outline
# A row is 3.78 um and a site 0.48 um, and the SRAM is 784.48 by 118.78 um with a 10 um halo.
# 1772 sites: the SRAM, its halo and a 56 um column on the spine side for the port registers.
set core_width 850.56
# 228 rows: both SRAMs with their halos and 159 full rows of logic band between them, about
# 527,000 um2 with the columns beside the SRAMs. The lane's 268,903 um2 of cells fill it to 51%,
# and the lane with its SRAMs fills 860.16 x 869.40 um to 61%, which with the chip's 600 um
# spine gives the chip its 52% (Floorplan in the specification).
set core_height 861.84
# one row and ten sites of margin keep cells out from under the pins and the top's wires at the edge
set margin_x 4.80
set margin_y 3.78

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# macros
# The history SRAM lies along the north edge in R0 with its pins on its bottom edge, and the
# accumulator SRAM along the south edge mirrored, so both face the logic band. Both are flush
# west, leaving the column on the spine side free.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc lane_sram {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set hist [lane_sram $block *u_hist*]
set acc [lane_sram $block *u_acc*]
set sram_height [expr {[[$hist getMaster] getHeight] / double($dbu)}]

$hist setOrient R0
$hist setLocation [expr {round($margin_x * $dbu)}] [expr {round(($margin_y + $core_height - $sram_height) * $dbu)}]
$hist setPlacementStatus FIRM

$acc setOrient MX
$acc setLocation [expr {round($margin_x * $dbu)}] [expr {round($margin_y * $dbu)}]
$acc setPlacementStatus FIRM
