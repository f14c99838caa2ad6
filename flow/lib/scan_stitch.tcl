# The chain runs through horizontal strips from the north, alternately westward and eastward.
# An even number of strips starts and ends it on the east side, beside the lane's scan pins.
proc stitch_scan_chain {block in_port out_port flops {strip_um 20.0}} {
  set dbu [$block getDbUnitsPerMicron]
  if {[llength $flops] == 0} {
    error "no scan flops to stitch between $in_port and $out_port"
  }

  set y_low {}
  set y_high {}
  foreach inst $flops {
    set y [lindex [$inst getLocation] 1]
    if {$y_low eq "" || $y < $y_low} {
      set y_low $y
    }
    if {$y_high eq "" || $y > $y_high} {
      set y_high $y
    }
  }
  set strips [expr {max(2, 2 * int(round(($y_high - $y_low) / ($strip_um * $dbu) / 2.0)))}]
  set strip_height [expr {($y_high - $y_low + 1) / double($strips)}]

  # order by strip, then along x, names only breaking ties
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set strip [expr {$strips - 1 - int(($y - $y_low) / $strip_height)}]
    set along [expr {$strip % 2 ? $x : -$x}]
    lappend keyed [list $strip $along [$inst getName] $inst]
  }
  set order {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
    lappend order [lindex $item 3]
  }

  # Both scan ports get a buffer beside their pin, as buffer_ports gives every other port.
  set buffer_master [[$block getDataBase] findMaster sg13g2_buf_1]
  set in [$block findBTerm $in_port]
  set in_net [$in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $in_port]
    $in connect $in_net
  }
  set in_buffer [odb::dbInst_create $block $buffer_master ${in_port}_buffer]
  set previous [odb::dbNet_create $block ${in_port}_buffered]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm X] connect $previous
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The RTL ties the output low, through a buffer here, and that tie-off goes.
  set out [$block findBTerm $out_port]
  set out_net [$out getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set input_net NULL
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set input_net [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1} {
      set tie [[lindex [$input_net getITerms] 0] getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $input_net
      }
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer_master ${out_port}_buffer]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net

  foreach {buffer bterm} [list $in_buffer $in $out_buffer $out] {
    set box [$bterm getBBox]
    $buffer setLocation [expr {[$box xMin] - 10 * $dbu}] [$box yMin]
    $buffer setPlacementStatus PLACED
  }

  set first [lindex $order 0]
  set last [lindex $order end]
  set length 0
  set previous_point [list [[$in getBBox] xMin] [[$in getBBox] yMin]]
  foreach inst $order {
    set point [$inst getLocation]
    set length [expr {$length + abs([lindex $point 0] - [lindex $previous_point 0]) + abs([lindex $point 1] - [lindex $previous_point 1])}]
    set previous_point $point
  }
  puts [format "scan chain %s -> %s: %d flops in %d strips, %.0f um from %s to %s" $in_port $out_port \
    [llength $order] $strips [expr {$length / double($dbu)}] [$first getName] [$last getName]]
  return $order
}
