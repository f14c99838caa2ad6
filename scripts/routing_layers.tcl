read_db $::env(ROUTING_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_name $::env(ROUTING_TOP_LAYER)
set top [$tech findLayer $top_name]
if {$top eq "NULL" || [$top getType] ne "ROUTING"} {
  error "no routing layer $top_name in the technology"
}
set top_level [$top getRoutingLevel]

# Pins are not routing: the pad cells' pad pin, the bond pads and the ports on them
# reach TopMetal2 by design and are not read.
set nets 0
set segments 0
set vias 0
set over 0
set over_nets [dict create]
set highest 0

proc above {layer} {
  expr {[$layer getRoutingLevel] > $::top_level}
}

proc note_layer {layer} {
  if {[$layer getRoutingLevel] > $::highest} {
    set ::highest [$layer getRoutingLevel]
  }
}

proc report_over {net what layer x y} {
  incr ::over
  dict incr ::over_nets [$net getName]
  if {$::over <= 20} {
    puts [format "routing_layers over %s %s on %s at (%.3f, %.3f) um" [$net getName] $what \
      [$layer getName] [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
  }
}

set dbu [expr {double([$block getDbUnitsPerMicron])}]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr nets

  # regular wiring
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    set started 0
    set x 0
    set y 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch -- $op \
        $odb::dbWireDecoder_PATH {
          set started 0
        } \
        $odb::dbWireDecoder_JUNCTION - \
        $odb::dbWireDecoder_SHORT - \
        $odb::dbWireDecoder_VWIRE {
          set started 1
        } \
        $odb::dbWireDecoder_POINT - \
        $odb::dbWireDecoder_POINT_EXT {
          lassign [$decoder getPoint] x y
          if {$started} {
            incr segments
            set layer [$decoder getLayer]
            note_layer $layer
            if {[above $layer]} {
              report_over $net segment $layer $x $y
            }
          }
          set started 1
        } \
        $odb::dbWireDecoder_VIA - \
        $odb::dbWireDecoder_TECH_VIA {
          incr vias
          if {$op == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
          } else {
            set layer [[$decoder getTechVia] getTopLayer]
          }
          note_layer $layer
          if {[above $layer]} {
            report_over $net via $layer $x $y
          }
          set started 1
        } \
        $odb::dbWireDecoder_RECT {
          incr segments
          set layer [$decoder getLayer]
          note_layer $layer
          if {[above $layer]} {
            report_over $net patch $layer $x $y
          }
        }
    }
  }

  # special wiring
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        incr vias
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        incr segments
        set layer [$box getTechLayer]
      }
      note_layer $layer
      if {[above $layer]} {
        report_over $net "special wire" $layer [$box xMin] [$box yMin]
      }
    }
  }
}

set highest_name none
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $highest} {
    set highest_name [$layer getName]
  }
}

if {$segments == 0} {
  puts "routing_layers FAIL [$block getName] no wire segment on any of $nets signal and clock nets"
  exit 1
}
if {$over > 0} {
  puts "routing_layers FAIL [$block getName] above $top_name: $over segments and vias on [dict size $over_nets] nets\
    ([join [lrange [dict keys $over_nets] 0 9] {, }])"
  exit 1
}
puts "routing_layers PASS [$block getName] $nets signal and clock nets, $segments segments and $vias vias, highest layer\
  $highest_name, none above $top_name"
