# targets
# the band holds the cells with scan flops at global placement (62.5% in lane 6) with room for
# tree and repair to reach about 68%
set row_utilization_pct {55 66}
set signal_layers {Metal3 Metal5}
set supply_layer TopMetal1
set supply_pitch_um 80
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set halo_um {10 10}
set interfaces {
  {smp_req_* smp_take_* smp_rsp_*}
  {core_clk rst_n test_mode}
  {est_evt_* est_rd_*}
  {cfg_*}
  {blk_*}
  {stat_*}
  {scan_*}
}
set chain_ports {scan_en scan_in scan_out}
set spare_flops 16
set spare_gates 60
set spare_reach_um 120

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# A global placement leaves cells overlapping the halos' edges. They are legalized in
# memory, as the next step would, and the database file stays as it is.
if {[catch {check_placement}] && [catch {detailed_placement} message]} {
  fail "cells cannot be legalized: $message"
}
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "check_floorplan: FAIL $message"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# flow settings
if {$::env(MIN_ROUTING_LAYER) ne $min_routing_layer || $::env(MAX_ROUTING_LAYER) ne $max_routing_layer} {
  fail "routing layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
if {$::env(MACRO_PLACE_HALO) ne $halo_um} {
  fail "macro halo is $::env(MACRO_PLACE_HALO) um"
}
lassign $halo_um halo_x halo_y

# macros
set core [$block getCoreArea]
set die [$block getDieArea]
set hist ""
set acc ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match *u_hist* [$inst getName]]} {
    set hist $inst
  } elseif {[string match *u_acc* [$inst getName]]} {
    set acc $inst
  } else {
    fail "unexpected macro [$inst getName]"
  }
}
if {$hist eq "" || $acc eq ""} {
  fail "the history and accumulator SRAMs are not both present"
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
set hist_box [$hist getBBox]
set acc_box [$acc getBBox]
if {[$hist getOrient] ne "R0" || [$hist_box yMax] != [$core yMax] || [$hist_box xMin] != [$core xMin]} {
  fail "u_hist is [$hist getOrient] at ([um [$hist_box xMin]], [um [$hist_box yMin]]), not R0 in the core's north-west corner"
}
if {[$acc getOrient] ne "MX" || [$acc_box yMin] != [$core yMin] || [$acc_box xMin] != [$core xMin]} {
  fail "u_acc is [$acc getOrient] at ([um [$acc_box xMin]], [um [$acc_box yMin]]), not MX in the core's south-west corner"
}

# keep-outs: no row and no cell within a halo of either SRAM
set keepouts {}
foreach box [list $hist_box $acc_box] {
  lappend keepouts [list [expr {[$box xMin] - $halo_x * $dbu}] [expr {[$box yMin] - $halo_y * $dbu}] \
    [expr {[$box xMax] + $halo_x * $dbu}] [expr {[$box yMax] + $halo_y * $dbu}]]
}
proc in_keepout {box} {
  global keepouts
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_keepout $box]} {
    fail "row [$row getName] enters an SRAM halo"
  }
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[in_keepout [$inst getBBox]]} {
    incr intruders
  }
}
if {$intruders} {
  fail "$intruders cells lie within an SRAM halo"
}

# utilization of the logic band
set utilization [expr {100.0 * $cell_area / $row_area}]
lassign $row_utilization_pct low high
if {$utilization < $low || $utilization > $high} {
  fail "row utilization is [format %.1f $utilization]%, outside $low to $high%"
}

# signal pins: the spine edge of the logic band, in interface order from the north
set band_bottom [expr {[$acc_box yMax] + $halo_y * $dbu}]
set band_top [expr {[$hist_box yMin] - $halo_y * $dbu}]
set pin_y [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    fail "pin $name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $signal_layers} {
    fail "pin $name is on $layer"
  }
  if {[$box xMax] != [$die xMax]} {
    fail "pin $name is not on the east edge"
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y < $band_bottom || $y > $band_top} {
    fail "pin $name at y [um $y] is outside the logic band"
  }
  dict set pin_y $name $y
}
set previous_bottom ""
set grouped {}
foreach group $interfaces {
  set ys {}
  dict for {name y} $pin_y {
    foreach pattern $group {
      if {[string match $pattern $name]} {
        lappend ys $y
        lappend grouped $name
        break
      }
    }
  }
  if {![llength $ys]} {
    fail "no pins of the group $group"
    continue
  }
  set top [tcl::mathfunc::max {*}$ys]
  if {$previous_bottom ne "" && $top >= $previous_bottom} {
    fail "group $group is not below the group before it"
  }
  set previous_bottom [tcl::mathfunc::min {*}$ys]
}
foreach name [dict keys $pin_y] {
  if {$name ni $grouped} {
    fail "pin $name belongs to no interface group"
  }
}
foreach name $chain_ports {
  if {[$block findBTerm $name] eq "NULL"} {
    fail "scan chain port $name is missing"
  }
}

# supply pins and layers
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "supply net $name is missing"
    continue
  }
  set stripes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          fail "supply pin of $name on [[$box getTechLayer] getName]"
        } elseif {[$box getDY] == [$die dy]} {
          lappend stripes [$box xMin]
        }
      }
    }
  }
  set stripes [lsort -integer -unique $stripes]
  set edges [concat [$die xMin] $stripes [$die xMax]]
  for {set i 1} {$i < [llength $edges]} {incr i} {
    if {[um [expr {[lindex $edges $i] - [lindex $edges $i-1]}]] > $supply_pitch_um} {
      fail "$name has a gap of more than $supply_pitch_um um between its $supply_layer stripes"
    }
  }
  set straps 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {[[$wire getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $supply_layer] getRoutingLevel]} {
        fail "$name has a shape on $layer, above $supply_layer"
      }
      if {$layer eq "Metal5"} {
        incr straps
      }
    }
  }
  if {!$straps} {
    fail "$name has no Metal5 straps over the SRAMs"
  }
}

# scan
set scan_flops 0
set enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    fail "flop [$inst getName] ($master) has no scan twin"
    continue
  }
  if {![string match sg13g2_sdf* $master]} {
    continue
  }
  incr scan_flops
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  # the enable may pass through buffers that repair put in
  set net [[$inst findITerm SCE] getNet]
  for {set hops 0} {$net ne "NULL" && $net ne $enable && $hops < 8} {incr hops} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net ne $enable} {
    fail "scan flop [$inst getName] has its enable off scan_en"
  }
}
if {!$scan_flops} {
  fail "no scan flops"
}

# spare group beside the shape unit
set flops 0
set gates 0
set shape_x 0
set shape_y 0
set shape_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_shape* $name]} {
    set box [$inst getBBox]
    set shape_x [expr {$shape_x + (([$box xMin] + [$box xMax]) / 2)}]
    set shape_y [expr {$shape_y + (([$box yMin] + [$box yMax]) / 2)}]
    incr shape_cells
  }
}
if {$shape_cells} {
  set shape_x [expr {$shape_x / $shape_cells}]
  set shape_y [expr {$shape_y / $shape_cells}]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie $name]} {
    continue
  }
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr flops
  } else {
    incr gates
    if {![$inst isDoNotTouch]} {
      fail "spare $name is not dont_touch"
    }
  }
  set box [$inst getBBox]
  set distance [um [expr {hypot((([$box xMin] + [$box xMax]) / 2) - $shape_x, (([$box yMin] + [$box yMax]) / 2) - $shape_y)}]]
  if {$distance > $spare_reach_um} {
    fail "spare $name lies [format %.0f $distance] um from the shape unit"
  }
}
if {$flops < $spare_flops || $gates < $spare_gates} {
  fail "spare group has $flops flops and $gates gates, less than $spare_flops and $spare_gates"
}

puts "check_floorplan: row utilization [format %.1f $utilization]%, $scan_flops scan flops, [dict size $pin_y] signal pins, spares $flops flops and $gates gates"
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures in [file tail $::env(CHECK_ODB)]"
  exit 1
}
puts "check_floorplan: [file tail $::env(CHECK_ODB)] meets the floorplan and scan targets"
