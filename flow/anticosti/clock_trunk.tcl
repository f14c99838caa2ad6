# core_clk trunk (Clock tree in the specification)
# The core clock enters at the north-east corner and nearly all of its sinks lie to the west
# and south. A chain of large clock buffers carries it from the pad's core-side pin into the
# north core margin, west along the margin to the spine, and down the spine's centre to the
# crossing of band and spine, where the tree builder takes over. The builder is then given
# only the nets below the trunk, so that it builds the balanced tree from the crossing and
# does not buffer the trunk again.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell sg13g2_buf_16
# about 0.15 ns a stage at the slow corner, so that the 2.3 mm trunk stays near its 1.0 ns budget
set trunk_step 450.0

proc ::um {value} {
  ord::dbu_to_microns $value
}

# the pad's core-side net
set port_net [[$block findBTerm core_clk] getNet]
set pad "NULL"
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set pad [$iterm getInst]
  }
}
if {$pad eq "NULL"} {
  utl::error FLW 930 "core_clk has no pad cell"
}
set p2c [$pad findITerm p2c]
set root_net [$p2c getNet]
if {$root_net eq "NULL"} {
  utl::error FLW 931 "the core_clk pad's p2c pin is not connected"
}
lassign [$p2c getAvgXY] ok pad_x pad_y
set pad_x [um $pad_x]

# the path: the north margin's middle row, then down the spine just east of the reference
# table, which sits on the spine's centre line, to the centre of the crossing
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_middle [expr {([um [$core yMin]] + $core_top) / 2}]
set lane_top 0.0
set band_top $core_top
set band_bottom [um [$core yMin]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "corr_lane"} {
    continue
  }
  set box [$inst getBBox]
  set lane_top [expr {max($lane_top, [um [$box yMax]])}]
  if {[um [$box yMin]] > $core_middle} {
    set band_top [expr {min($band_top, [um [$box yMin]])}]
  } else {
    set band_bottom [expr {max($band_bottom, [um [$box yMax]])}]
  }
}
set ref_box [[$block findInst u_ref.u_macro] getBBox]
set spine_x [expr {[um [$ref_box xMax]] + 30.0}]
# the first stage stays clear of the east margin, whose blockage is not cut for it
set pad_x [expr {min(max($pad_x, $core_left + 60.0), $core_right - 60.0)}]
set margin_y [expr {($lane_top + $core_top) / 2}]
set crossing_y [expr {($band_bottom + $band_top) / 2}]
set path [list [list $pad_x $margin_y] [list $spine_x $margin_y] [list $spine_x $crossing_y] \
  [list [expr {($core_left + $core_right) / 2}] $crossing_y]]

# buffer positions at even steps of at most trunk_step along the path, the last one at the crossing
set length 0.0
set previous [lindex $path 0]
foreach corner [lrange $path 1 end] {
  set length [expr {$length + abs([lindex $corner 0] - [lindex $previous 0]) + abs([lindex $corner 1] - [lindex $previous 1])}]
  set previous $corner
}
set stages [expr {int(ceil($length / $trunk_step))}]
set step [expr {$length / $stages}]
set points {}
for {set k 0} {$k <= $stages} {incr k} {
  set at [expr {$k * $step}]
  set previous [lindex $path 0]
  foreach corner [lrange $path 1 end] {
    lassign $previous x0 y0
    lassign $corner x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$at <= $leg + 1e-6} {
      set f [expr {$leg > 0 ? $at / $leg : 0.0}]
      lappend points [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
      break
    }
    set at [expr {$at - $leg}]
    set previous $corner
  }
}

# Each buffer goes on a row site that no fixed cell holds; the margin rows are blocked for
# the placer, so the buffers there are fixed where they are put.
proc ::row_at {block y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return "NULL"
}

proc ::site_is_free {block master x y} {
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y} {
      return 0
    }
  }
  return 1
}

proc ::free_site {block master x y} {
  set dbu [$block getDbUnitsPerMicron]
  set row [row_at $block [expr {round($y * $dbu)}]]
  if {$row eq "NULL"} {
    utl::error FLW 932 "no row at trunk point ($x, $y) um"
  }
  set site_width [[$row getSite] getWidth]
  set row_box [$row getBBox]
  set origin [$row_box xMin]
  set sx [expr {$origin + round(($x * $dbu - $origin) / $site_width) * $site_width}]
  set sy [$row_box yMin]
  set tries 0
  while {![site_is_free $block $master $sx $sy]} {
    set sx [expr {$sx - 4 * $site_width}]
    if {[incr tries] > 200} {
      utl::error FLW 933 "no free site near trunk point ($x, $y) um"
    }
  }
  return [list $sx $sy [$row getOrient]]
}

set net $root_net
set stage 0
foreach point [lrange $points 0 end-1] {
  lassign $point x y
  set cell $trunk_cell
  set master [[ord::get_db] findMaster $cell]
  lassign [free_site $block $master $x $y] sx sy orient
  insert_buffer -buffer_cell $cell -net [$net getName] -location [list [um $sx] [um $sy]] \
    -buffer_name clock_trunk_${stage}_ -net_name clock_trunk_${stage}
  # the new buffer drives every load of the net it was put on
  set buffer "NULL"
  foreach iterm [$net getITerms] {
    if {[string match clock_trunk_${stage}_* [[$iterm getInst] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL"} {
    utl::error FLW 934 "trunk stage $stage was not inserted"
  }
  $buffer setOrient $orient
  $buffer setLocation $sx $sy
  $buffer setPlacementStatus FIRM
  [[$buffer findITerm A] getNet] setSigType CLOCK
  set net [[$buffer findITerm X] getNet]
  $net setSigType CLOCK
  puts [format "clock trunk: stage %d at (%.2f, %.2f) um" $stage [um $sx] [um $sy]]
  incr stage
}

# lane branch
# The lanes' clock pins get a branch of their own from the trunk's last stage, built here and
# kept from the tree builder, which clusters macro sinks up to 1.7 mm apart behind one buffer
# and reached the lane pins 2 to 4 ns after the crossing (top 14). A buffer at the crossing's
# centre drives one buffer on the spine's centre line level with each lane row's clock pins,
# and each of those drives the two pins of its row.
set lane_pins {}
foreach iterm [$net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "corr_lane"} {
    lappend lane_pins $iterm
  }
}
if {[llength $lane_pins] != 4} {
  utl::error FLW 935 "the trunk reaches [llength $lane_pins] lane clock pins, not 4"
}
set buffer_master [[ord::get_db] findMaster $trunk_cell]
proc ::place_clock_buffer {block master name input_net x y} {
  lassign [free_site $block $master $x $y] sx sy orient
  set inst [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  $inst setOrient $orient
  $inst setLocation $sx $sy
  $inst setPlacementStatus FIRM
  puts [format "clock trunk: %s at (%.2f, %.2f) um" $name [um $sx] [um $sy]]
  return $output_net
}
set spine_centre [expr {($core_left + $core_right) / 2}]
lassign [lindex $points end] x y
set lanes_net [place_clock_buffer $block $buffer_master clock_lanes $net [expr {$x + 20.0}] $y]
foreach row {north south} {
  set row_pins [lmap iterm $lane_pins {
    lassign [$iterm getAvgXY] ok px py
    if {($row eq "north") != ([um $py] > $crossing_y)} continue
    set iterm
  }]
  set sum_y 0.0
  foreach iterm $row_pins {
    lassign [$iterm getAvgXY] ok px py
    set sum_y [expr {$sum_y + [um $py]}]
  }
  set row_net [place_clock_buffer $block $buffer_master clock_lanes_$row $lanes_net $spine_centre \
    [expr {$sum_y / [llength $row_pins]}]]
  foreach iterm $row_pins {
    $iterm disconnect
    $iterm connect $row_net
  }
}

# gate branches
# The estimator's largest clock gates each get a buffer of their own at the crossing. In the
# builder's tree they sat five levels below the crossing, as macro sinks, and with seven more
# levels under each gate their registers arrived up to 0.75 ns after the lane registers (top
# 15), where the balance can only add delay.
set gate_branch_sinks 300
set gate_nets {}
set gate_count 0
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] ne "INPUT" || ![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL" || [llength [$gated getITerms]] < $gate_branch_sinks + 1} {
    continue
  }
  set branch_net [place_clock_buffer $block $buffer_master clock_gate_$gate_count $net [expr {$x + 20.0}] $y]
  $iterm disconnect
  $iterm connect $branch_net
  lappend gate_nets $gated
  puts "clock trunk: [$inst getName] ([expr {[llength [$gated getITerms]] - 1}] sinks) on clock_gate_$gate_count"
  incr gate_count
}

# The tree builder skips a root net that any buffer drives (CTS-0105), so each tree that it
# builds below the trunk starts at an AND gate held open by a tie cell, which times as a buffer.
proc ::root_gate {block prefix input_net loads x y} {
  set and_master [[ord::get_db] findMaster sg13g2_and2_2]
  set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
  lassign [free_site $block $and_master $x $y] sx sy orient
  set root_net [odb::dbNet_create $block ${prefix}_root]
  $root_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  set gate [odb::dbInst_create $block $and_master ${prefix}_gate]
  [$gate findITerm A] connect $input_net
  [$gate findITerm X] connect $root_net
  $gate setOrient $orient
  $gate setLocation $sx $sy
  $gate setPlacementStatus FIRM
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_enable]
  [$tie findITerm L_HI] connect $tie_net
  [$gate findITerm B] connect $tie_net
  $tie setOrient $orient
  $tie setLocation [expr {$sx - [$tie_master getWidth]}] $sy
  $tie setPlacementStatus PLACED
  puts [format "clock trunk: %s at (%.2f, %.2f) um, %d loads" ${prefix}_gate [um $sx] [um $sy] [llength $loads]]
  return $root_net
}

# The other clock gates get a small tree of their own from the crossing. In the register tree
# they hung at its leaves, and their registers came 0.2 to 0.3 ns after the lane registers.
lassign [lindex $points end] x y
set gate_loads {}
set register_loads {}
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] ne "INPUT" || [regexp {^clock_(lanes|gate_[0-9]+)$} [$inst getName]]} {
    continue
  }
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend gate_loads $iterm
  } else {
    lappend register_loads $iterm
  }
}
set gates_net [root_gate $block clock_gates $net $gate_loads [expr {$x - 20.0}] $y]
set net [root_gate $block clock_trunk $net $register_loads $x $y]

# The legalizer counts a site under a placement blockage as outside the rows, so each margin
# blockage that holds a trunk buffer is cut around that buffer's row.
foreach buffer [lmap inst [$block getInsts] {
  if {![string match clock_trunk_* [$inst getName]]} continue
  set inst
}] {
  set cell [$buffer getBBox]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] > 0.0 || [$box xMin] > [$cell xMin] || [$box xMax] < [$cell xMax] ||
        [$box yMin] > [$cell yMin] || [$box yMax] < [$cell yMax]} {
      continue
    }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbBlockage_destroy $blockage
    if {[$cell yMin] > $y0} {
      odb::dbBlockage_create $block $x0 $y0 $x1 [$cell yMin]
    }
    if {[$cell yMax] < $y1} {
      odb::dbBlockage_create $block $x0 [$cell yMax] $x1 $y1
    }
    break
  }
}

set ::trunk_end_net [$net getName]
puts "clock trunk: $stage stages, the tree grows from $::trunk_end_net"

# The tree builder is given the trunk's end and every clock net below it: the outputs of the
# clock gates and of the test clock muxes, which also carry the sample and host clocks.
proc ::clock_nets_below {net} {
  set nets [list $net]
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {![string match sg13g2_*lgcp* $name] && ![string match sg13g2_mux2* $name]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL" && [$out getNet] ni $nets} {
          lappend nets [$out getNet]
          lappend todo [$out getNet]
        }
      }
    }
  }
  return $nets
}
set tree_nets [clock_nets_below $net]
foreach gated [concat $gate_nets [list $gates_net]] {
  lappend tree_nets {*}[clock_nets_below $gated]
}
puts "clock trunk: [llength $tree_nets] clock nets for the tree builder: [lmap n $tree_nets {$n getName}]"
# Macro sinks (the SRAMs and the clock gates) are clustered as registers are, within 50 um, since
# by default the builder put up to four of them 1.7 mm apart behind one leaf buffer.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -macro_clustering_size 4 -macro_clustering_max_diameter 50 -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -clk_nets [join [lmap n $tree_nets {$n getName}] " "]]
