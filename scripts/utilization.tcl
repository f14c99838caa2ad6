# Standard cells count without fill and decap, SRAMs by their outline, and a lane instance not
# at all: its own cells and SRAMs are added once for each instance instead.
proc level_area {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set srams 0.0
  set lanes 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {$name eq "corr_lane"} {
      incr lanes
    } elseif {[string match RM_IHPSG13_* $name]} {
      set srams [expr {$srams + $area}]
    } elseif {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER" &&
              ![string match sg13g2_fill* $name] && ![string match sg13g2_decap* $name]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set die [$block getDieArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  return [dict create cells $cells srams $srams lanes $lanes core $core_area outline $outline]
}

proc percent {part whole} {
  format %.1f [expr {100.0 * $part / $whole}]
}

set lane_start [level_area $::env(LANE_SYNTH_ODB)]
set lane_final [level_area $::env(LANE_FINAL_ODB)]
set chip_start [level_area $::env(TOP_SYNTH_ODB)]
set chip_final [level_area $::env(TOP_FINAL_ODB)]
if {[dict get $chip_final lanes] != 4 || [dict get $chip_start lanes] != 4} {
  error "the top holds [dict get $chip_start lanes] lanes as synthesized and [dict get $chip_final lanes] in its layout, not 4"
}

# figures
set core [dict get $chip_final core]
set lane_core [dict get $lane_final core]
foreach stage {start final} {
  set lane [set lane_$stage]
  set chip [set chip_$stage]
  set lane_used [expr {[dict get $lane cells] + [dict get $lane srams]}]
  set chip_used [expr {[dict get $chip cells] + [dict get $chip srams] + 4 * $lane_used}]
  set used_$stage $chip_used
  puts [format "utilization %s chip_pct %s cells_um2 %.0f srams_um2 %.0f core_um2 %.0f" $stage \
    [percent $chip_used $core] [expr {[dict get $chip cells] + 4 * [dict get $lane cells]}] \
    [expr {[dict get $chip srams] + 4 * [dict get $lane srams]}] $core]
  puts [format "utilization %s lane_pct %s cells_um2 %.0f srams_um2 %.0f core_um2 %.0f" $stage \
    [percent $lane_used $lane_core] [dict get $lane cells] [dict get $lane srams] $lane_core]
}

# starting utilization
# The outline is fixed at RTL freeze from the synthesized cells and SRAMs at 52% of the chip core.
# It is built from whole lanes, the spine, the band and margins in whole sites and rows, so it
# may come out larger, by at most one point, but never smaller.
set start [expr {100.0 * $used_start / $core}]
set freeze_label "starting utilization"

# The late change comes after the freeze and keeps the outline, so its pair is held to the
# frozen outline and the frozen synthesis, and its own starting figure above has no limit.
if {[info exists ::env(FROZEN_LANE_SYNTH_ODB)]} {
  set frozen_lane_start [level_area $::env(FROZEN_LANE_SYNTH_ODB)]
  set frozen_lane_final [level_area $::env(FROZEN_LANE_FINAL_ODB)]
  set frozen_chip_final [level_area $::env(FROZEN_TOP_FINAL_ODB)]
  set frozen_lane_used [expr {[dict get $frozen_lane_start cells] + [dict get $frozen_lane_start srams]}]
  set frozen_used [expr {[dict get $chip_start cells] + [dict get $chip_start srams] + 4 * $frozen_lane_used}]
  set frozen_core [dict get $frozen_chip_final core]
  puts [format "utilization freeze chip_pct %s core_um2 %.0f" [percent $frozen_used $frozen_core] $frozen_core]
  foreach level {lane chip} {
    set late [dict get [set ${level}_final] outline]
    set frozen [dict get [set frozen_${level}_final] outline]
    if {$late ne $frozen} {
      puts "utilization FAIL $level outline (die, core) $late differs from the frozen $frozen"
      exit 1
    }
  }
  set start [expr {100.0 * $frozen_used / $frozen_core}]
  set freeze_label "starting utilization at RTL freeze"
}

if {$start > 52.0 || $start < 51.0} {
  puts [format "utilization FAIL %s %.1f%% of the chip core, outside 51 to 52%%" $freeze_label $start]
  exit 1
}
puts "utilization PASS"
