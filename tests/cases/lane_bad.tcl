read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc find_one {pattern {macro 0}} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isBlock] == $macro} {
      return $inst
    }
  }
  error "nothing matches $pattern"
}

# history SRAM turned by 90 degrees, out of the core
set hist [find_one *u_hist* 1]
$hist setPlacementStatus PLACED
set origin [$hist getLocation]
$hist setOrient R90
$hist setLocation {*}$origin
$hist setPlacementStatus FIRM

# accumulator SRAM off the manufacturing grid and over the history SRAM
set acc [find_one *u_acc* 1]
$acc setPlacementStatus PLACED
$acc setLocation [expr {[lindex [$acc getLocation] 0] + 1}] [expr {[lindex $origin 1] + 50 * $dbu}]
$acc setPlacementStatus FIRM

# a row inside the history SRAM's halo
set site [[lindex [$block getRows] 0] getSite]
odb::dbRow_create $block bad_row $site [expr {10 * $dbu}] [expr {[lindex $origin 1] - 5 * $dbu}] R0 HORIZONTAL 10 [$site getWidth]

# stat_busy on the north edge, on Metal2
set bterm [$block findBTerm stat_busy]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set die [$block getDieArea]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer Metal2] [expr {400 * $dbu}] [expr {[$die yMax] - 800}] \
  [expr {400 * $dbu + 200}] [$die yMax]
$bpin setPlacementStatus PLACED

# a plain flop, a scan flop off the enable, a spare gate left touchable
odb::dbInst_create $block [$db findMaster sg13g2_dfrbpq_1] bad_plain_flop
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && ![string match spare_* [$inst getName]]} {
    [$inst findITerm SCE] disconnect
    break
  }
}
[find_one spare_mux4_1_0] setDoNotTouch 0

# a cell cut off its supply
foreach inst [$block getInsts] {
  if {[string match sg13g2_nand2_1 [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(DAMAGED_ODB)
