source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EM_ODB) $::env(EM_SDC)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
set out $::env(EM_OUT)
file mkdir $out
set failures {}

proc microns {box} {
  global dbu
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# DC limits and resistances of the kit's technology LEF, in mA per um of width or per cut, and
# in ohm a square or a cut
set limits {}
set resistances {}
set layer ""
set file [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer eq ""} {
    continue
  } elseif {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} $line -> density]} {
    dict set limits $layer $density
  } elseif {[regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $line -> ohms]} {
    dict set resistances $layer $ohms
  }
}
close $file

# power
# Each cell draws the workload's power from the sign-off run's table when one is given, and
# otherwise the power of the SDC's activity at the fast corner. Pads draw nothing, and each lane
# instance at the top draws its own level's power, which its abstract does not carry. A current
# is that power over the supply of the corner that gave it: sign-off's power check writes the
# table at the typical corner (1.20 V), and the SDC's activity is taken at the fast one (1.32 V).
set corner fast
set scene [sta::find_scene $corner]
set table {}
if {$::env(POWER_TABLE) ne ""} {
  set file [open $::env(POWER_TABLE)]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    dict set table $name $total
  }
  close $file
  set source "the workload"
  set supply 1.20
} else {
  set source "the SDC's activity"
  set supply 1.32
}

# PSM adds the timer's own power of each instance to what set_inst_power gives it, which put the
# SDC's activity on top of the workload. So each instance is given its power less the timer's,
# and PSM's own line of total power shows that difference, not the power drawn.
set power 0.0
set found 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  set timed [sta::find_instance [$inst getName]]
  set own [expr {$timed eq "NULL" ? 0.0 : [lindex [sta::instance_power $timed $scene] 3]}]
  if {[dict exists $table $name]} {
    incr found
  }
  if {[$master isPad]} {
    set drawn 0.0
  } elseif {[$master getName] eq "corr_lane"} {
    set drawn $::env(LANE_POWER)
  } elseif {$::env(POWER_TABLE) eq ""} {
    set drawn $own
  } elseif {[dict exists $table $name]} {
    set drawn [dict get $table $name]
  } else {
    set drawn 0.0
  }
  if {$drawn != $own} {
    psm::set_inst_power $inst $scene [expr {$drawn - $own}]
  }
  set power [expr {$power + $drawn}]
}
if {$::env(POWER_TABLE) ne "" && ([dict size $table] == 0 || $found < [dict size $table])} {
  error "[expr {[dict size $table] - $found}] of [dict size $table] instances in $::env(POWER_TABLE) are not in the layout"
}
puts [format "electromigration %s power_w %.4f from %s at %.2f V" $level $power $source $supply]
set_pdnsim_net_voltage -net VDD -voltage $supply -corner $corner
set_pdnsim_net_voltage -net VSS -voltage 0 -corner $corner

# PSM takes its resistances from set_layer_rc, which the flow's setRC.tcl gives per micron for
# timing (Metal1 1.37 ohm a square at its 0.16 um width, each cut 2 ohm). So they are set to the
# kit's here, in the liberty's kilo-ohms, and read back from the database to catch another unit.
set tech [ord::get_db_tech]
dict for {layer ohms} $resistances {
  set tech_layer [$tech findLayer $layer]
  if {[$tech_layer getType] eq "CUT"} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  } else {
    set_layer_rc -layer $layer -resistance [expr {$ohms / ([$tech_layer getWidth] / double($dbu)) / 1000.0}]
  }
  if {abs([$tech_layer getResistance] - $ohms) > 1e-3 * $ohms} {
    error "$layer has [$tech_layer getResistance] ohm after set_layer_rc, not the kit's $ohms"
  }
}

# PSM draws the whole current of a macro at one node of its pins, while the real current spreads
# over all of them. So segments on an SRAM's own Metal4 pins are left out, and below TopMetal2
# the lanes and 20 um around them, whose grid the lane's own run judges.
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [microns [$inst getBBox]]
  if {[$master getName] eq "corr_lane"} {
    lappend macro_boxes [lmap value $box sign {-20 -20 20 20} {expr {$value + $sign}}] {TopMetal2}
  } else {
    lappend macro_boxes $box {Metal5 TopMetal1 TopMetal2}
  }
}

# The kit's I/O documentation gives no current rating, so a supply pad is held to what the
# metal of its pin towards the bond pad carries (70 um on Metal2 to TopMetal2).
proc pad_rating {master net_name} {
  global limits dbu
  set rating 0.0
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne [string tolower $net_name]} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {[$box yMin] == 0 && [dict exists $limits $layer]} {
          set rating [expr {$rating + [dict get $limits $layer] * [$box getDX] / double($dbu)}]
        }
      }
    }
  }
  return $rating
}

lassign [microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set em_file $out/$net_name.em.csv

  # The top is fed at its supply pads and a lane over the whole of its TopMetal1 supply pins.
  # PSM takes a net's block pins as its sources, so a bump grid would change nothing.
  analyze_power_grid -net $net_name -corner $corner -source_type FULL -enable_em \
    -em_outfile $em_file -voltage_file $out/$net_name.voltage.csv

  # shapes of the net, its vias with their cuts, and the fewest cuts between two layers
  set shapes {}
  set vias {}
  set fewest {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend shapes [[$box getTechLayer] getName] [microns $box]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} continue
      set cuts 0
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getType] eq "CUT"} {
          incr cuts
        }
      }
      set key "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
      dict lappend vias $key [list {*}[microns $box] $cuts]
      if {![dict exists $fewest $key] || $cuts < [dict get $fewest $key]} {
        dict set fewest $key $cuts
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {[string match CORE* [[[$iterm getInst] getMaster] getType]]} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      dict lappend shapes [$layer getName] [microns $rect]
    }
  }
  set narrowest {}
  dict for {layer boxes} $shapes {
    dict set narrowest $layer [tcl::mathfunc::min {*}[lmap box $boxes {
      lassign $box x0 y0 x1 y1
      expr {min($x1 - $x0, $y1 - $y0)}
    }]]
  }

  # supply pads, each with the line of its edge towards the bond pad
  set pads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "PAD_POWER"} continue
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    if {$y0 >= $core_y1} {
      set edge [list y $y1 $x0 $x1]
    } elseif {$y1 <= $core_y0} {
      set edge [list y $y0 $x0 $x1]
    } elseif {$x0 >= $core_x1} {
      set edge [list x $x1 $y0 $y1]
    } else {
      set edge [list x $x0 $y0 $y1]
    }
    dict set pads [$inst getName] [dict create edge $edge current 0.0 \
      rating [pad_rating [$inst getMaster] $net_name]]
  }

  # every segment against its limit: the narrowest shape or smallest via on its layer settles
  # those under half of that limit, and the rest are held to the shape or via they lie on
  set worst_ratio 0.0
  set over {}
  set segments 0
  set skipped 0
  set fed 0.0
  set file [open $em_file]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    set milliamps [expr {1000.0 * abs($current)}]
    if {$level eq "corr_lane" && $layer1 eq "TopMetal1" && $layer0 ne "TopMetal1"} {
      set fed [expr {$fed + $milliamps}]
    }

    # a segment across a supply pad's outer edge carries that pad's current
    if {$x0 < $core_x0 || $x0 > $core_x1 || $y0 < $core_y0 || $y0 > $core_y1} {
      dict for {pad entry} $pads {
        lassign [dict get $entry edge] axis line from to
        if {$axis eq "y"} {
          set crosses [expr {($y0 - $line) * ($y1 - $line) < 0 && $x0 >= $from && $x0 <= $to}]
        } else {
          set crosses [expr {($x0 - $line) * ($x1 - $line) < 0 && $y0 >= $from && $y0 <= $to}]
        }
        if {$crosses} {
          dict set pads $pad current [expr {[dict get $entry current] + $milliamps}]
        }
      }
    }

    set left_out 0
    foreach {box kept} $macro_boxes {
      if {$layer0 ni $kept && [inside $x0 $y0 $box]} {
        set left_out 1
        break
      }
    }
    if {$left_out} {
      incr skipped
      continue
    }
    incr segments

    if {$layer0 eq $layer1} {
      if {[dict exists $narrowest $layer0]} {
        set width [dict get $narrowest $layer0]
      } else {
        set width [expr {[[$tech findLayer $layer0] getWidth] / double($dbu)}]
      }
      set where "$layer0 at ($x0, $y0)"
      set density [dict get $limits $layer0]
      if {$milliamps > 0.5 * $density * $width} {
        set width 0.0
        set middle_x [expr {($x0 + $x1) / 2.0}]
        set middle_y [expr {($y0 + $y1) / 2.0}]
        foreach box [expr {[dict exists $shapes $layer0] ? [dict get $shapes $layer0] : {}}] {
          if {[inside $middle_x $middle_y $box]} {
            lassign $box bx0 by0 bx1 by1
            set across [expr {$y0 == $y1 ? $by1 - $by0 : $bx1 - $bx0}]
            set width [expr {max($width, $across)}]
          }
        }
        # PSM joins each cell to its rail by a short Metal1 segment that no shape covers, and the
        # same current runs in the rail beside it, so the rail's width holds for both.
        if {$width == 0 && $layer0 eq "Metal1"} {
          set width [dict get $narrowest Metal1]
        } elseif {$width == 0} {
          append where ", where no shape of the net lies"
        }
      }
      set limit [expr {$density * $width}]
    } else {
      set cut [[[$tech findLayer $layer0] getUpperLayer] getName]
      set key "$layer0-$layer1"
      set cuts [expr {[dict exists $fewest $key] ? [dict get $fewest $key] : 1}]
      set density [dict get $limits $cut]
      if {$milliamps > 0.5 * $density * $cuts} {
        foreach box [expr {[dict exists $vias $key] ? [dict get $vias $key] : {}}] {
          if {[inside $x0 $y0 [lrange $box 0 3]]} {
            set cuts [expr {max($cuts, [lindex $box 4])}]
          }
        }
      }
      set limit [expr {$density * $cuts}]
      set where "$cut at ($x0, $y0)"
    }
    set ratio [expr {$limit > 0 ? $milliamps / $limit : ($milliamps > 0 ? 1e9 : 0.0)}]
    if {$ratio > $worst_ratio} {
      set worst_ratio $ratio
      set worst [format "%.3f mA on %s, limit %.3f mA" $milliamps $where $limit]
    }
    if {$ratio > 1.0} {
      lappend over $where
    }
  }
  close $file
  if {$segments == 0} {
    error "no segment in $em_file"
  }
  puts [format "electromigration %s %s worst %.1f%% of its limit: %s, over %d segments (%d on macro pins left out)" \
    $level $net_name [expr {100.0 * $worst_ratio}] $worst $segments $skipped]
  if {[llength $over] > 0} {
    lappend failures "$net_name has [llength $over] segments over the limit, such as [lindex $over 0]"
  }

  dict for {pad entry} $pads {
    set current [dict get $entry current]
    set rating [dict get $entry rating]
    set fed [expr {$fed + $current}]
    if {$current == 0 && $rating == 0} continue
    puts [format "electromigration %s %s pad %s %.1f mA of %.0f mA" $level $net_name $pad $current $rating]
    if {$current > $rating} {
      lappend failures [format "%s pad %s carries %.1f mA, over %.0f mA" $net_name $pad $current $rating]
    }
  }

  # The current that enters at the sources (the lane's TopVia1 cuts or the top's pads) must be
  # the power over the supply, or the analysis drew another power than the one stated.
  set drawn [expr {1000.0 * $power / $supply}]
  puts [format "electromigration %s %s %.2f mA at its sources against %.2f mA of the power" $level $net_name $fed $drawn]
  if {abs($fed - $drawn) > 0.02 * $drawn} {
    lappend failures [format "%s draws %.2f mA at its sources, not the %.2f mA of %.4f W at %.2f V" \
      $net_name $fed $drawn $power $supply]
  }
}

foreach failure $failures {
  puts "electromigration $level FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "electromigration $level PASS"
