# scan chain
# Every lane flop joins one chain by location, now that global placement has put them. The
# spare flops are created below and stay off it.
source $::env(FLOW_LIB)/scan_stitch.tcl
set block [ord::get_db_block]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
stitch_scan_chain $block scan_in scan_out $scan_flops

# spare group
# The late change adds twelve weight flops with load muxes, a six-way write decode, a
# per-channel select and a four-way shift mux across the smoothing update. This group covers
# it beside the shape unit. Every data input is tied low through a tie cell of its own, the
# flops hang on the lane clock so that the tree reaches them now, and all but the flops are
# dont_touch, since a dont_touch flop stops the tree builder (ODB-0370).
set spares {
  sg13g2_sdfrbpq_1 16
  sg13g2_mux4_1 18
  sg13g2_mux2_1 14
  sg13g2_nand2_1 8
  sg13g2_nor2_1 6
  sg13g2_and3_1 6
  sg13g2_a21oi_1 4
  sg13g2_inv_1 4
}

set db [ord::get_db]

set shape_cells [get_cells -quiet u_shape*]
if {[llength $shape_cells] == 0} {
  error "no cells of the shape unit (u_shape*) to place the spare group beside"
}
set sum_x 0
set sum_y 0
foreach cell $shape_cells {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
}
set center_x [expr {$sum_x / [llength $shape_cells]}]
set center_y [expr {$sum_y / [llength $shape_cells]}]

# a block of rows around the centre; detailed placement legalizes it
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_length [expr {40 * [$block getDbUnitsPerMicron]}]
set tie_master [$db findMaster sg13g2_tielo]
set clock [[$block findBTerm core_clk] getNet]
set x 0
set y 0
set created 0
set untouched {}
foreach {cell count} $spares {
  set master [$db findMaster $cell]
  set short [string range $cell 7 end]
  for {set k 0} {$k < $count} {incr k} {
    set inst [odb::dbInst_create $block $master spare_${short}_$k]
    set tie [odb::dbInst_create $block $tie_master spare_${short}_${k}_tie]
    set net [odb::dbNet_create $block spare_${short}_${k}_low]
    [$tie findITerm L_LO] connect $net
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    foreach placed [list $inst $tie] {
      $placed setLocation [expr {$center_x - $row_length / 2 + $x}] [expr {$center_y + $y}]
      $placed setPlacementStatus PLACED
      set x [expr {$x + [[$placed getMaster] getWidth]}]
      if {$x > $row_length} {
        set x 0
        set y [expr {$y + $row_height}]
      }
    }
    lappend untouched $tie $net
    if {![string match sg13g2_sdf* $cell]} {
      lappend untouched $inst
    }
    incr created
  }
}

# supplies first, since global_connect skips dont_touch cells
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}
puts "spare group: $created cells beside [llength $shape_cells] cells of the shape unit"
