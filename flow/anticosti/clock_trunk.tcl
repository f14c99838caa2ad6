# core_clk trunk (Clock tree in the specification)
# The core clock enters at the north-east corner and nearly all of its sinks lie to the west
# and south. A chain of large clock buffers carries it from the pad's core-side pin into the
# north core margin, west along the margin to the spine, and down the spine's centre to the
# crossing of band and spine, where the tree builder takes over. The builder is then given
# only the nets below the trunk, so that it builds the balanced tree from the crossing and
# does not buffer the trunk again.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_cell sg13g2_buf_16
# about 0.15 ns a stage at the slow corner, so that the 2.3 mm trunk stays near its 1.0 ns budget
set ::trunk_step 450.0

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
set stages [expr {int(ceil($length / $::trunk_step))}]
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
  set cell $::trunk_cell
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
set buffer_master [[ord::get_db] findMaster $::trunk_cell]
proc ::place_clock_buffer {block master name input_net x y {finder free_site}} {
  lassign [$finder $block $master $x $y] sx sy orient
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

# top root
# Every sink of the top hangs below one buffer at the crossing, so that the delay that brings
# the top to the lane registers' arrival is added once, ahead of it, and is shared by them all.
# Each tree that the builder grows starts at a buffer. The builder takes a root net that a
# buffer drives, since it is given its nets by name, and the AND gates that stood here before
# drove up to 107.6 fF at 0.35 ns of slew (top 18).
lassign [lindex $points end] x y
set top_net [place_clock_buffer $block $buffer_master clock_top $net [expr {$x - 20.0}] $y]
foreach iterm [$net getITerms] {
  if {[$iterm getIoType] ne "INPUT" || [[$iterm getInst] getName] in {clock_lanes clock_top}} {
    continue
  }
  $iterm disconnect
  $iterm connect $top_net
}

# gate branches
# The estimator's largest clock gates each get a buffer of their own at the crossing. In the
# builder's tree they sat five levels below the crossing, as macro sinks, and with seven more
# levels under each gate their registers arrived up to 0.75 ns after the lane registers (top
# 15).
set gate_branch_sinks 300
set gate_nets {}
set gate_count 0
foreach iterm [$top_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] ne "INPUT" || ![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL" || [llength [$gated getITerms]] < $gate_branch_sinks + 1} {
    continue
  }
  set branch_net [place_clock_buffer $block $buffer_master clock_gate_$gate_count $top_net [expr {$x + 20.0}] $y]
  $iterm disconnect
  $iterm connect $branch_net
  lappend gate_nets $gated
  puts "clock trunk: [$inst getName] ([expr {[llength [$gated getITerms]] - 1}] sinks) on clock_gate_$gate_count"
  incr gate_count
}

# The other clock gates share a small tree from the crossing.
set gate_loads {}
set mux_loads {}
set register_loads {}
foreach iterm [$top_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] ne "INPUT" || [string match clock_gate_* [$inst getName]]} {
    continue
  }
  set cell [[$inst getMaster] getName]
  if {[string match sg13g2_*lgcp* $cell]} {
    lappend gate_loads $iterm
  } elseif {[string match sg13g2_mux2* $cell]} {
    lappend mux_loads $iterm
  } else {
    lappend register_loads $iterm
  }
}
set gates_net [place_clock_buffer $block $buffer_master clock_gates $top_net $x [expr {$y - 10.0}]]
foreach iterm $gate_loads {
  $iterm disconnect
  $iterm connect $gates_net
}
puts "clock trunk: [llength $gate_loads] clock gates on clock_gates"

# register branches
# The free registers and SRAMs lie over both spine arms and the band. Each of the four
# regions gets a chain of buf_16 from the crossing to the middle of its sinks, in even steps of
# at most trunk_step, and the builder grows a tree of its own from each chain's end. One tree
# over the whole cross spread its branch points over the lanes and took 13 stages (top 18).
set spine_left 0.0
set spine_right $core_right
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "corr_lane"} {
    continue
  }
  set box [$inst getBBox]
  if {[um [$box xMax]] < $spine_centre} {
    set spine_left [expr {max($spine_left, [um [$box xMax]])}]
  } else {
    set spine_right [expr {min($spine_right, [um [$box xMin]])}]
  }
}
set region_loads [dict create north {} south {} west {} east {}]
foreach iterm $register_loads {
  lassign [$iterm getAvgXY] ok px py
  set px [um $px]
  set py [um $py]
  if {$px < $spine_left} {
    dict lappend region_loads west $iterm
  } elseif {$px > $spine_right} {
    dict lappend region_loads east $iterm
  } elseif {$py > $crossing_y} {
    dict lappend region_loads north $iterm
  } else {
    dict lappend region_loads south $iterm
  }
}

# the nearest free site in any row, since the band's SRAMs cut its rows
proc ::near_site {block master x y} {
  set dbu [$block getDbUnitsPerMicron]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set right [expr {[$box xMax] - [$master getWidth]}]
    if {$right < [$box xMin]} {
      continue
    }
    set row_x [expr {min(max($px, [$box xMin]), $right)}]
    set row_x [expr {[$box xMin] + ($row_x - [$box xMin]) / $site_width * $site_width}]
    set distance [expr {abs($row_x - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
    lappend candidates [list $distance $row_x [$box yMin] [$row getOrient]]
  }
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 49] {
    lassign $candidate distance sx sy orient
    if {[site_is_free $block $master $sx $sy]} {
      return [list $sx $sy $orient]
    }
  }
  utl::error FLW 936 "no free site near clock point ($x, $y) um"
}

# a chain of buf_16 from (x, y) to the target in even steps of at most trunk_step, along the
# spine first or along the band first
proc ::clock_chain {block name input_net x y target_x target_y spine_first} {
  set master [[ord::get_db] findMaster $::trunk_cell]
  set length [expr {abs($target_x - $x) + abs($target_y - $y)}]
  set steps [expr {max(1, int(ceil($length / $::trunk_step)))}]
  set net $input_net
  for {set k 1} {$k <= $steps} {incr k} {
    set at [expr {$k * $length / $steps}]
    if {$spine_first} {
      set leg [expr {abs($target_y - $y)}]
      set px [expr {$at <= $leg ? $x : $x + ($target_x > $x ? 1 : -1) * ($at - $leg)}]
      set py [expr {$at <= $leg ? $y + ($target_y > $y ? 1 : -1) * $at : $target_y}]
    } else {
      set leg [expr {abs($target_x - $x)}]
      set px [expr {$at <= $leg ? $x + ($target_x > $x ? 1 : -1) * $at : $target_x}]
      set py [expr {$at <= $leg ? $y : $y + ($target_y > $y ? 1 : -1) * ($at - $leg)}]
    }
    set net [place_clock_buffer $block $master ${name}_$k $net $px $py near_site]
  }
  return [list $net $steps]
}

set region_nets {}
dict for {region loads} $region_loads {
  if {![llength $loads]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok px py
    lappend xs [um $px]
    lappend ys [um $py]
  }
  set middle [expr {[llength $loads] / 2}]
  set target_x [lindex [lsort -real $xs] $middle]
  set target_y [lindex [lsort -real $ys] $middle]
  lassign [clock_chain $block clock_registers_$region $top_net $x $y $target_x $target_y \
    [expr {$region in {north south}}]] branch_net steps
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch_net
  }
  lappend region_nets $branch_net
  puts [format "clock trunk: %s region, %d sinks, %d stages to (%.0f, %.0f) um" $region [llength $loads] \
    $steps $target_x $target_y]
}

# The SRAMs' clock pins join their region's register tree at a leaf once it is built (clock.tcl).
# As macro sinks of the builder they got a tree of their own, 0.6 to 1.0 ns ahead of the
# registers around them.
set ::sram_clock_pins {}
foreach branch_net $region_nets {
  foreach iterm [$branch_net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isBlock]} {
      $iterm disconnect
      lappend ::sram_clock_pins $iterm
    }
  }
}

# The test clock muxes get a buffer of their own at the crossing on the trunk's end, and from
# it a chain to each end of the band. They hung at a leaf of the register tree before, and shift mode clocked the
# sample port registers 1.23 ns after the mean of the port registers (top 18). As sinks of the
# gates' tree they came three levels deeper still, about 2.4 ns after the core registers.
set muxes_net [place_clock_buffer $block $buffer_master clock_muxes $net $x [expr {$y + 10.0}]]
foreach iterm $mux_loads {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] ok px py
  set name [string map {u_ "" _clock_mux.u_cell "" . _} [$inst getName]]
  # the last stage stays clear of the fixed input registers beside the mux
  set px [expr {[um $px] < $x ? [um $px] + 20.0 : [um $px] - 20.0}]
  lassign [clock_chain $block clock_mux_$name $muxes_net $x $y $px [um $py] 0] mux_net steps
  $iterm disconnect
  $iterm connect $mux_net
  puts "clock trunk: [$inst getName] at the end of $steps stages from clock_muxes"
}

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

puts "clock trunk: $stage stages, the top's tree grows from clock_top"

# The tree builder is given the regions' nets and every clock net below the trunk: the outputs
# of the clock gates and of the test clock muxes, which also carry the sample and host clocks.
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
set tree_nets {}
set mux_nets [lmap iterm $mux_loads {[[$iterm getInst] findITerm X] getNet}]
foreach root [concat $region_nets $gate_nets [list $gates_net] $mux_nets] {
  lappend tree_nets {*}[clock_nets_below $root]
}
puts "clock trunk: [llength $tree_nets] clock nets for the tree builder: [lmap n $tree_nets {$n getName}]"
# Macro sinks (the SRAMs and the clock gates) are clustered as registers are, within 50 um, since
# by default the builder put up to four of them 1.7 mm apart behind one leaf buffer.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -macro_clustering_size 4 -macro_clustering_max_diameter 50 -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -clk_nets [join [lmap n $tree_nets {$n getName}] " "]]
