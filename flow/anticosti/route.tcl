# lane antenna diodes
# The lane's abstract carries no antenna values, so the router can see neither the gates
# behind a lane input nor the diffusion that a lane output offers. Each lane input gets a
# diode beside its pin, and each gate that a lane output drives gets one beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc ::add_diode {block master net x y name} {
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "corr_lane"} {
    continue
  }
  set lane_box [$lane getBBox]
  set lane_centre [expr {([$lane_box xMin] + [$lane_box xMax]) / 2}]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] ok x y
      set x [expr {$x < $lane_centre ? [$lane_box xMin] - 20 * $dbu : [$lane_box xMax] + 20 * $dbu}]
      add_diode $block $diode_master $net $x $y diode_[$lane getName]_$diodes
      incr diodes
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
          continue
        }
        lassign [[$load getInst] getLocation] x y
        add_diode $block $diode_master $net $x $y diode_[$lane getName]_$diodes
        incr diodes
      }
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "lane antenna diodes: $diodes"

# clock wiring rules
# The tree builder gives the upper levels of every tree double spacing. Global routing of the
# chip then spent an hour lifting those rules one net at a time around the band, so they are
# taken off before it starts.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "clock wiring rules: $ndr_nets nets back on the default rule"
