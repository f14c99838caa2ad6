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

# DC limits of the kit's technology LEF, in mA per um of width or per cut
set limits {}
set file [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
foreach line [split [read $file] \n] {
  regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer
  if {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} $line -> density]} {
    dict set limits $layer $density
  }
}
close $file

# Currents are taken at the fast corner, where the supply is highest. Each cell draws the
# workload's power from the sign-off run's table when one is given, and otherwise the power of
# the SDC's activity, pads left out in both. Each lane instance at the top draws its own level's power, which its
# abstract does not carry.
set corner fast
set scene [sta::find_scene $corner]
if {$::env(POWER_TABLE) ne ""} {
  set names {}
  foreach inst [$block getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] $inst
  }
  set file [open $::env(POWER_TABLE)]
  gets $file
  set power 0.0
  set found 0
  set rows 0
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    incr rows
    if {![dict exists $names $name]} continue
    incr found
    set inst [dict get $names $name]
    if {[[$inst getMaster] isPad] || [[$inst getMaster] getName] eq "corr_lane"} continue
    psm::set_inst_power $inst $scene $total
    set power [expr {$power + $total}]
  }
  close $file
  if {$rows == 0 || $found < $rows} {
    error "[expr {$rows - $found}] of $rows instances in $::env(POWER_TABLE) are not in the layout"
  }
  set source "the workload"
} else {
  set groups [sta::design_power $scene]
  set power [expr {[lindex $groups 3] - [lindex $groups 23]}]
  set source "the SDC's activity"
}
if {$level eq "anticosti"} {
  foreach lane [get_cells -filter "ref_name == corr_lane" *] {
    set_pdnsim_inst_power -inst [get_full_name $lane] -power $::env(LANE_POWER) -corner $corner
  }
  set power [expr {$power + 4 * $::env(LANE_POWER)}]
}
puts [format "electromigration %s power_w %.4f from %s" $level $power $source]

# sources
# The top is fed at its supply pads. A lane is fed where the top's TopMetal2 stripes, 75.6 um
# apart, cross its TopMetal1 supply pins, which a bump grid of about that pitch stands for.
if {$level eq "corr_lane"} {
  set_pdnsim_source_settings -bump_dx 76 -bump_dy 76 -bump_size 8
  set source_type BUMPS
} else {
  set source_type FULL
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
set tech [ord::get_db_tech]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set em_file $out/$net_name.em.csv
  analyze_power_grid -net $net_name -corner $corner -source_type $source_type -enable_em \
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
  set file [open $em_file]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    set milliamps [expr {1000.0 * abs($current)}]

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
    if {$current == 0 && $rating == 0} continue
    puts [format "electromigration %s %s pad %s %.1f mA of %.0f mA" $level $net_name $pad $current $rating]
    if {$current > $rating} {
      lappend failures [format "%s pad %s carries %.1f mA, over %.0f mA" $net_name $pad $current $rating]
    }
  }
}

foreach failure $failures {
  puts "electromigration $level FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "electromigration $level PASS"
