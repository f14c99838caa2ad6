# outline
# The core holds two rows of two lanes with a spine of 600 um between the columns, a band of
# 300 um between the rows and a margin of 20 um all round, each in whole sites across and whole
# rows upward. The spine's width holds the estimator and its reference table in one arm and
# brings the chip to its 52% starting utilization with lanes of their own 61% (Floorplan in the
# specification). The floorplan step places by the same figures.
namespace eval ::outline {
  variable site_width 0.48
  variable row_height 3.78
}
namespace upvar ::outline site_width site_width row_height row_height

proc grid_up {value pitch} {
  expr {ceil($value / $pitch - 1e-6) * $pitch}
}

set lane [[ord::get_db] findMaster corr_lane]
if {$lane eq "NULL"} {
  error "no corr_lane view is loaded"
}
set ::outline::lane_width [ord::dbu_to_microns [$lane getWidth]]
set ::outline::lane_height [ord::dbu_to_microns [$lane getHeight]]
set ::outline::spine [grid_up 600.0 $site_width]
set ::outline::band [grid_up 300.0 $row_height]
set ::outline::margin_x [grid_up 20.0 $site_width]
set ::outline::margin_y [grid_up 20.0 $row_height]
namespace upvar ::outline lane_width lane_width lane_height lane_height spine spine band band \
  margin_x margin_x margin_y margin_y

set core_width [expr {2 * $lane_width + $spine + 2 * $margin_x}]
set core_height [expr {2 * $lane_height + $band + 2 * $margin_y}]

# Each pad row is 320 um deep (seal ring offset 70, bond pad 70, pad 180), and 30 um more
# between the pads and the core hold the core ring and its straps to the pads. The die is
# rounded up to even microns, so that every pad row is a whole number of 1 um filler sites.
set core_x [grid_up 350.0 $site_width]
set core_y [grid_up 350.0 $row_height]
set die_width [expr {2 * ceil($core_x + $core_width / 2)}]
set die_height [expr {2 * ceil($core_y + $core_height / 2)}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_width $die_height $core_width $core_height $core_x $core_y]
