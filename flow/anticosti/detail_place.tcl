# The legalizer takes a blockage with a density limit as a full blockage and would empty the
# spine near the lane pins and the band gaps, so those blockages guide global placement only.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "detailed placement: $removed density blockages removed"
