# The cell behind each pad of the west and east edges is fixed near that pad, because the
# placer otherwise pulls it towards the spine and its pad wire then crosses a lane, which
# blocks every routing layer. An input register or clock mux goes to the band's end, in the
# band's row nearest to its pad. An output register goes to the core's outermost row on its
# pad's side, at the spine's edge towards the pad: the transmit FIFO's core side then stays
# beside the packet encoder at the spine's end, and the pad wire follows the core margin in
# the host clock's 40 ns.
set block [ord::get_db_block]
set core [$block getCoreArea]

set lane_boxes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "corr_lane"} continue
  $inst getBBox
}]
set band_bottom [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box yMax}]]
set band_top [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box yMin}]]
set sram_box [[$block findInst u_sbuf_l1.u_macro] getBBox]
set band_centre [expr {($band_bottom + $band_top) / 2}]
set spine_west [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box xMax}]]
set spine_east [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box xMin}]]

# Rows stop short of the macro halos. A row qualifies if it holds the register's edge and
# room for a row of registers from it.
set spans [dict create \
  "input south" [list $band_bottom [$sram_box yMin] lowest] \
  "input north" [list [$sram_box yMax] $band_top highest] \
  "output south" [list [$core yMin] $band_bottom lowest] \
  "output north" [list $band_top [$core yMax] highest]]
proc edge_row {block low high x pick} {
  set room [ord::microns_to_dbu 100.0]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $low || [$box yMax] > $high || [$box xMin] > $x || [$box xMax] < $x || [$box dx] < $room} continue
    if {$best eq "" || ($pick eq "lowest" && [$box yMin] < [[$best getBBox] yMin]) ||
        ($pick eq "highest" && [$box yMin] > [[$best getBBox] yMin])} {
      set best $row
    }
  }
  return $best
}

set next_x [dict create]
set fixed 0
foreach pad [$block getInsts] {
  if {![[$pad getMaster] isPad]} continue
  set pad_box [$pad getBBox]
  if {[$pad_box xMax] <= [$core xMin]} {
    set edge west
  } elseif {[$pad_box xMin] >= [$core xMax]} {
    set edge east
  } else {
    continue
  }

  # the single cell behind an input pad, or the register that drives an output pad
  set cell ""
  set input [$pad findITerm p2c]
  set output [$pad findITerm c2p]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    set direction input
    set loads [lmap iterm [[$input getNet] getITerms] {
      if {[$iterm getInst] eq $pad} continue
      $iterm getInst
    }]
    if {[llength $loads] == 1} {
      set cell [lindex $loads 0]
    }
  } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
    set direction output
    set driver [[$output getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential]} {
      set cell [$driver getInst]
    }
  }
  if {$cell eq ""} continue

  set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  set side [expr {$pad_y > $band_centre ? "north" : "south"}]
  set key "$direction $side $edge"
  if {![dict exists $next_x $key]} {
    if {$direction eq "input"} {
      dict set next_x $key [expr {$edge eq "west" ? [$core xMin] : [$core xMax]}]
    } else {
      dict set next_x $key [expr {$edge eq "west" ? $spine_west : $spine_east}]
    }
  }
  lassign [dict get $spans "$direction $side"] low high pick
  set row [edge_row $block $low $high [dict get $next_x $key] $pick]
  if {$row eq ""} {
    utl::error FLW 930 "no row for [$cell getName] at the $side $edge end"
  }
  # The pad wire of an output register runs in the margin, where repair buffers could not be
  # legalized, so the net is left as it is and the register is the stronger flop.
  if {$direction eq "output"} {
    [$output getNet] setDoNotTouch 1
    if {[[$cell getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
      $cell swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
    }
  }
  set width [[$cell getMaster] getWidth]
  set site [[$row getSite] getWidth]
  set step [expr {(($width + $site - 1) / $site + 1) * $site}]
  if {$edge eq "west"} {
    set x [dict get $next_x $key]
    dict set next_x $key [expr {$x + $step}]
  } else {
    set x [expr {[dict get $next_x $key] - $step}]
    dict set next_x $key $x
  }
  $cell setOrient [$row getOrient]
  $cell setLocation $x [[$row getBBox] yMin]
  $cell setPlacementStatus FIRM
  incr fixed
}
puts "pad registers: $fixed cells fixed beside their pads"
