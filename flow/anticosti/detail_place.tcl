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

# Buffers at the lane output pins
# A lane's view gives each output's arc at the lane pin, with the chip's load lumped there, and
# the chip's timer then drives its own wire from the pin. The lane's own wire from its output
# buffer to the pin (two cuts of 20 ohm and some Metal2 and Metal3, 40 to 94 ohm) is thereby
# left out of the wire that the chip's load sees, so the far end comes out early and sharp: on
# release run 8 the view minus flat setup slack of a lane output rose with that resistance times
# the top wire's capacitance, a time constant: at the fast corner a median of 0.2 ps where it is
# under 2 ps (370 outputs) and 21.5 ps where it is over 15 ps (five outputs), up to 22.8 ps on
# u_lane3/est_evt_pi[19] (94 ohm into 0.168 pF). A buffer beside the pin, outside the lane,
# leaves only a short top wire at the pin, so that the view's load is about the lumped load
# that it was measured with. Outputs whose loads lie within 100 um of the pin (about 0.02 pF of
# wire, under 2 ps) keep their wire.
set lane_buffer_reach 100.0
set lane_buffer_master sg13g2_buf_8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_buffers {}
# The lanes are taken by name, so that the buffers are packed in the same order in every run.
foreach lane_name [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "corr_lane"} continue
  $inst getName
}]] {
  set lane [$block findInst $lane_name]
  set lane_box [$lane getBBox]
  set lane_centre [expr {([$lane_box xMin] + [$lane_box xMax]) / 2}]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] ok px py
    set far 0
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} continue
      lassign [$load getAvgXY] ok lx ly
      set far [expr {max($far, abs($lx - $px) + abs($ly - $py))}]
    }
    if {$far <= $lane_buffer_reach * $dbu} continue
    set side [expr {$px < $lane_centre ? "west" : "east"}]
    set name lane_pin_buffer_[llength $lane_buffers]
    set count [llength [$block getInsts]]
    set buffer [insert_buffer -net [get_nets -of_objects [get_pins [$lane getName]/[[$iterm getMTerm] getName]]] -buffer_cell $lane_buffer_master \
      -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] -buffer_name $name]
    set buffer [$block findInst [get_full_name $buffer]]
    if {$buffer eq "NULL" || [llength [$block getInsts]] != $count + 1} {
      utl::error FLW 910 "lane pin buffer $name was not inserted on [$net getName]"
    }
    lappend lane_buffers [list $buffer $side $px $py]
  }
}

# Each buffer gets a site of the spine row nearest its pin, packed outward from the lane's
# edge, and stays locked while the legalizer moves the cells that it lands on.
set row_ends [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_ends [$row getName] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] 0]
}
foreach entry $lane_buffers {
  lassign $entry buffer side px py
  set width [[$buffer getMaster] getWidth]
  set best {}
  dict for {name row} $row_ends {
    lassign $row x0 x1 y0 y1 orient used
    # the spine's rows begin 5 um beside a lane's edge: east of a lane whose pins face east, west
    # of one whose pins face west
    set gap [expr {$side eq "east" ? $x0 - $px : $px - $x1}]
    if {$gap < 0 || $gap > 10 * $dbu} continue
    set cost [expr {abs(($y0 + $y1) / 2 - $py) + ($used + 0.5) * $width + $gap}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $name]
    }
  }
  if {$best eq ""} {
    utl::error FLW 911 "no spine row beside the pin of [$buffer getName]"
  }
  set name [lindex $best 1]
  lassign [dict get $row_ends $name] x0 x1 y0 y1 orient used
  set x [expr {$side eq "east" ? $x0 + $used * $width : $x1 - ($used + 1) * $width}]
  dict set row_ends $name [list $x0 $x1 $y0 $y1 $orient [expr {$used + 1}]]
  $buffer setOrient $orient
  $buffer setLocation $x $y0
  $buffer setPlacementStatus LOCKED
}
# global_connect leaves the supply pins of a dont_touch cell on no net (release run 9: 678 pins
# of these buffers, which failed sign-off's grid and IR checks), so the buffers are connected
# before they are kept from the repairs' buffer removal and sizing, as the lane's own pin
# buffers are.
global_connect
foreach entry $lane_buffers {
  set buffer [lindex $entry 0]
  foreach iterm [$buffer getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 912 "supply pin [$iterm getName] of a lane pin buffer is on no net"
    }
  }
  $buffer setDoNotTouch 1
}
detailed_placement
set far 0
foreach entry $lane_buffers {
  lassign $entry buffer side px py
  $buffer setPlacementStatus PLACED
  lassign [[$buffer findITerm A] getAvgXY] ok ax ay
  set far [expr {max($far, (abs($ax - $px) + abs($ay - $py)) / double($dbu))}]
}
puts [format "lane pin buffers: %d, inputs at most %.1f um from their pins" [llength $lane_buffers] $far]
