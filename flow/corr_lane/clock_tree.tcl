# The flow sources this file inside a procedure, so the names that the procedures below
# share are global.
global block buffer_master leaf_master
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster sg13g2_buf_16]

# Leaves are sg13g2_buf_8: seven flops are a light load, and the smaller input capacitance
# speeds up the level above.
set leaf_master [$db findMaster sg13g2_buf_8]

# upper levels on the top layers
# Nets that drive buffers or clock gates run on Metal5 and TopMetal1. On the thin layers the
# hops of 300 to 800 um across the band cost up to 0.17 ns each at the slow corner in the
# placement estimate.
set_routing_layers -clock Metal5-TopMetal1

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc centre {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Items are {x y iterm}. Each cut halves the group's longer side at the share of the parts
# that goes to each half, so no group gets more than its share of loads.
proc split_groups {items parts} {
  if {$parts <= 1} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set left_parts [expr {$parts / 2}]
  set cut [expr {round(double([llength $items]) * $left_parts / $parts)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $left_parts] \
    [split_groups [lrange $sorted $cut end] [expr {$parts - $left_parts}]]]
}

# Buffers and their nets take different names, since a SPEF reader takes a node of a net
# that shares its name with an instance for a pin of that instance.
proc clock_buffer {name master location} {
  lassign $location x y
  set inst [odb::dbInst_create $::block $master clkbuf_$name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

proc drive {inst items} {
  set net [[$inst findITerm X] getNet]
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
}

proc input_item {inst} {
  set iterm [$inst findITerm A]
  return [concat [location $iterm] [list $iterm]]
}

# levels
# Buffers are added level by level at the centre of the loads that each drives, until no
# more than the given number is left at the top. A leaf drives at most seven sinks, so that
# every leaf keeps a place for a flop of the late change.
proc build_levels {branch loads top} {
  set items $loads
  set size 7
  set master $::leaf_master
  set level 1
  while {[llength $items] > $top} {
    set parts [expr {([llength $items] + $size - 1) / $size}]
    set next {}
    set index 0
    foreach group [split_groups $items $parts] {
      set buffer [clock_buffer ${branch}_${level}_$index $master [centre $group]]
      drive $buffer $group
      lappend next [input_item $buffer]
      incr index
    }
    puts "clock tree: $branch level $level, [llength $next] buffers over [llength $items] loads"
    set items $next
    set size 8
    set master $::buffer_master
    incr level
  }
  return $items
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat [location $iterm] [list $iterm]]
    }
  }
  return $loads
}

# sinks
set pin [$block findBTerm core_clk]
set port_net [$pin getNet]
set free {}
set gates {}
foreach item [loads_of $port_net] {
  set inst [[lindex $item 2] getInst]
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend free $item
  }
}

# root
# The root buffer stands at the pin, so that the pin's own net stays short and the parent
# sees one small load.
set pin_box [$pin getBBox]
set root [clock_buffer root $buffer_master \
  [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
[$root findITerm A] connect $port_net
set root_net [[$root findITerm X] getNet]

# gated branches
# Each clock gate moves to the centre of its flops and drives one buffer beside it, since
# the gate is a weak cell. The tap bank needs four buffer levels below the gate (680 flops).
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  set loads [loads_of $gated_net]
  set branch [lindex [split [$gate getName] .] 0]
  set tops [build_levels $branch $loads 2]

  lassign [centre $loads] x y
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] $y
  set driver [clock_buffer ${branch}_gate $buffer_master [list $x $y]]
  drive $driver $tops
  [$driver findITerm A] connect $gated_net
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $root_net
}

# free branch
# The registers and SRAMs on the lane clock need one level less than the gated flops, and
# their top buffer stands in for the gate. What the gate adds beyond a buffer is balanced
# after the tree (clock.tcl).
set tops [build_levels free $free 8]
set free_top [clock_buffer free_top $buffer_master [centre $tops]]
drive $free_top $tops
[$free_top findITerm A] connect $root_net

source $::env(PROJECT_ROOT)/flow/corr_lane/sram_diodes.tcl
place_sram_diodes clock
