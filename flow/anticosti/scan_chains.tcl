source $::env(FLOW_LIB)/chip_scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# held nets
# The pad-side output registers keep their pad wires dont_touch, which also refuses the
# scan pins that the chains move, so the hold is lifted while stitching and set again after.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}

set lanes [chip_lanes $block]
if {[llength $lanes] != 4} {
  utl::error FLW 920 "expected four corr_lane instances, found [llength $lanes]"
}
set exits {}
foreach lane $lanes {
  lappend exits [lrange [[$lane findITerm scan_out] getAvgXY] 1 2]
}

# quarters
# Every lane chain has the same length, so each quarter takes an equal share of the top's
# flops. A flop goes to the lane with the nearest exit, and the flops that would lose most by
# going elsewhere are assigned first.
set flops [top_scan_flops $block]
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set distances [lmap exit $exits {
    lassign $exit exit_x exit_y
    expr {abs($x - $exit_x) + abs($y - $exit_y)}
  }]
  set ranked [lsort -integer $distances]
  lappend keyed [list [expr {[lindex $ranked 1] - [lindex $ranked 0]}] [$inst getName] $inst $distances]
}
set shares {}
set quarters {}
for {set k 0} {$k < 4} {incr k} {
  lappend shares [expr {[llength $flops] / 4 + ($k < [llength $flops] % 4)}]
  lappend quarters {}
}
foreach item [lsort -index 0 -integer -decreasing [lsort -index 1 $keyed]] {
  lassign $item regret name inst distances
  set best -1
  for {set k 0} {$k < 4} {incr k} {
    if {[llength [lindex $quarters $k]] < [lindex $shares $k] &&
        ($best < 0 || [lindex $distances $k] < [lindex $distances $best])} {
      set best $k
    }
  }
  lset quarters $best end+1 $inst
}

# chains
# Within a quarter the flops are grouped by clock root. In shift mode all roots carry core_clk,
# but the flow times the sample and host domains only against their own clocks and repairs no
# hold between roots, so a lockup latch follows each group too. The lane's root goes between
# the other two, because the constraints bound crossings to and from core_clk only.
set first_stages [synchronizer_first_stages $block]

# Most top flops have RESET_B tied high. Only a flop that rst_n clears, and not a
# synchronizer's first stage, may end a chain, so that scan_out is known after reset.
set ends {}
foreach inst $flops {
  if {![dict exists $first_stages [$inst getName]] && [reset_from_pad $block $inst]} {
    dict set ends [$inst getName] 1
  }
}

set die [$block getDieArea]
set strip [expr {20 * $dbu}]
set buffer_master [[$block getDataBase] findMaster sg13g2_buf_2]
set hop_master [[$block getDataBase] findMaster sg13g2_buf_1]
for {set k 0} {$k < 4} {incr k} {
  set lane [lindex $lanes $k]
  set lane_clock [[$lane findITerm core_clk] getNet]
  set lane_root [clock_root $lane_clock]

  set groups {}
  foreach inst [lindex $quarters $k] {
    dict lappend groups [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
  set sizes [lmap root [dict keys $groups] {list $root [llength [dict get $groups $root]]}]
  set roots [lmap item [lsort -index 1 -integer -decreasing $sizes] {lindex $item 0}]
  if {$lane_root in $roots} {
    set roots [lsearch -all -inline -exact -not $roots $lane_root]
    set roots [linsert $roots [expr {min(1, [llength $roots])}] $lane_root]
  }

  # The last group must hold a flop that can end the chain. Otherwise it trades places
  # with such a group, the lane's root being taken only when no other has one.
  set closing {}
  foreach root $roots {
    foreach inst [dict get $groups $root] {
      if {[dict exists $ends [$inst getName]]} {
        lappend closing $root
        break
      }
    }
  }
  if {![llength $closing]} {
    utl::error FLW 921 "quarter $k has no flop that rst_n clears to end its chain"
  }
  if {[lindex $roots end] ni $closing} {
    set others [lsearch -all -inline -exact -not $closing $lane_root]
    set swap [lindex [expr {[llength $others] ? $others : $closing}] 0]
    lset roots [lsearch -exact $roots $swap] [lindex $roots end]
    lset roots end $swap
  }

  set out_pin [pad_core_iterm $block scan_out\[$k\]]
  lassign [lrange [$out_pin getAvgXY] 1 2] end_x end_y
  set horizontal [expr {min($end_y - [$die yMin], [$die yMax] - $end_y) < min($end_x - [$die xMin], [$die xMax] - $end_x)}]

  # scan_in pad to the lane
  set in_pin [pad_core_iterm $block scan_in\[$k\]]
  set in_net [$in_pin getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block scan_in_${k}_core]
    $in_pin connect $in_net
  }
  set lane_in [$lane findITerm scan_in]
  drop_tie_off $lane_in
  $lane_in connect $in_net

  # lockup latch just outside the lane's edge, level with its scan_out pin
  set previous [[$lane findITerm scan_out] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block lane_scan_out_$k]
    [$lane findITerm scan_out] connect $previous
  }
  lassign [lindex $exits $k] exit_x exit_y
  set box [$lane getBBox]
  if {abs($exit_x - [$box xMax]) <= abs($exit_x - [$box xMin])} {
    set latch_x [expr {[$box xMax] + 4 * $dbu}]
  } else {
    set latch_x [expr {[$box xMin] - 20 * $dbu}]
  }
  set previous [add_lockup_latch $block scan_lockup_${k}_0 $lane_clock $previous $latch_x $exit_y]
  set latches 1
  set last_point [list $latch_x $exit_y]
  set hops 0
  set hop_buffers 0
  set order {}
  foreach root $roots {
    if {[llength $order]} {
      set launch_clock [[[lindex $order end] findITerm CLK] getNet]
      set previous [add_lockup_latch $block scan_lockup_${k}_$latches $launch_clock $previous {*}$last_point]
      incr latches
    }
    set group [order_by_strips [dict get $groups $root] $end_x $end_y $horizontal $strip]

    # The flop nearest the latch before the group comes first. Out of a latch on core_clk the
    # flow times the hop in half a period, so it must stay short.
    set nearest 0
    set nearest_distance {}
    for {set i 0} {$i < [llength $group]} {incr i} {
      lassign [[lindex $group $i] getLocation] x y
      set distance [expr {abs($x - [lindex $last_point 0]) + abs($y - [lindex $last_point 1])}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $i
        set nearest_distance $distance
      }
    }
    set group [linsert [lreplace $group $nearest $nearest] 0 [lindex $group $nearest]]

    # No group ends on a synchronizer's first stage, since it would feed a latch or the pad.
    # The last group ends on the latest flop in its order that may end the chain.
    set final [expr {$root eq [lindex $roots end]}]
    for {set i [expr {[llength $group] - 1}]} {$i >= 0} {incr i -1} {
      set name [[lindex $group $i] getName]
      if {$final ? [dict exists $ends $name] : ![dict exists $first_stages $name]} {
        set group [concat [lreplace $group $i $i] [list [lindex $group $i]]]
        break
      }
    }

    # A flop reaches the next one more than 30 um away through a buffer beside it, so that the
    # chain's wire does not slow its functional paths.
    set from_flop 0
    foreach inst $group {
      set point [$inst getLocation]
      set hop [expr {abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
      if {$from_flop && $hop > 30 * $dbu} {
        set buffer [odb::dbInst_create $block $hop_master scan_hop_${k}_$hop_buffers]
        set buffered [odb::dbNet_create $block scan_hop_${k}_${hop_buffers}_out]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $buffered
        $buffer setLocation {*}$last_point
        $buffer setPlacementStatus PLACED
        set previous $buffered
        incr hop_buffers
      }
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm Q] connect $previous
      }
      set hops [expr {$hops + $hop}]
      set last_point $point
      set from_flop 1
    }
    lappend order {*}$group
  }

  # The last flop drives the pad through a buffer beside it, so that the long wire to the pad
  # does not load its functional fanout.
  set last [lindex $order end]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_${k}_buffer]
  set buffered [odb::dbNet_create $block scan_out_${k}_buffered]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $buffered
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  drop_tie_off $out_pin
  $out_pin connect $buffered
  set hops [expr {$hops + abs($end_x - [lindex $last_point 0]) + abs($end_y - [lindex $last_point 1])}]

  puts [format "scan chain %d: scan_in\[%d\] -> %s -> %d top flops on %d clock roots, %d lockup latches -> scan_out\[%d\], %.0f um of hops, %d hop buffers, last %s" \
    $k $k [$lane getName] [llength $order] [llength $roots] $latches $k [expr {$hops / double($dbu)}] $hop_buffers [$last getName]]
}

# supplies of the latches, ties and buffers
global_connect

foreach net $held_nets {
  $net setDoNotTouch 1
}
