source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
source $::env(LATE_PROCS)

# signed-off timing
define_process_corner -ext_model_index 0 X
if {[file exists $::env(ECO_SOURCE)/6_final.spef]} {
  read_spef $::env(ECO_SOURCE)/6_final.spef
} else {
  estimate_parasitics -placement
}
late_slacks before
late_smooth_paths

# start places, for the count of moved cells
proc late_is_fill {inst} {
  return [string match sg13g2_fill* [[$inst getMaster] getName]]
}
set start_places [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![late_is_fill $inst]} {
    dict set start_places [$inst getName] [$inst getLocation]
  }
}
puts "late change: [dict size $start_places] standard cells at the start, 3% of them is\
  [expr {[dict size $start_places] * 3 / 100}]"

remove_fillers

# spare group
# Spares are taken in the order that place.tcl made them. Each one that is used leaves its
# tie net, and a tie net left with no load is taken off its tie cell.
array set late_spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_(.+)_(\d+)$} $name -> short index] && ![string match *_tie $name]} {
    lappend late_spares([[$inst getMaster] getName]) [list $index $inst]
  }
}
foreach master [array names late_spares] {
  set sorted {}
  foreach entry [lsort -integer -index 0 $late_spares($master)] {
    lappend sorted [lindex $entry 1]
  }
  set late_spares($master) $sorted
}

set late_new {}
set late_used {}
set late_moved {}
set late_ours [dict create]
set late_touched [dict create]
array set late_inst {}
array set late_reset_loads {}

proc late_touch {net} {
  if {$net ne "NULL"} {
    dict set ::late_touched [$net getName] 1
  }
}

# the database keeps the brackets of synthesized names escaped
proc late_escaped {name} {
  return [regsub -all {([][])} $name {\\\1}]
}

proc late_find {name} {
  if {[info exists ::late_inst($name)]} {
    return $::late_inst($name)
  }
  set inst [$::block findInst [late_escaped $name]]
  if {$inst eq "NULL"} {
    error "late change: no instance $name"
  }
  return $inst
}

proc late_take_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_low [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  lappend ::late_used $inst
  dict set ::late_ours $inst 1
}

# The net of the nearest register that resets with rst_n, with at most eight loads in all.
proc late_reset_net {inst} {
  set box [$inst getBBox]
  set best ""
  set best_distance 0
  foreach name $::late_reset_sources {
    set source [late_find $name]
    set net [[$source findITerm RESET_B] getNet]
    set key [$net getName]
    if {![info exists ::late_reset_loads($key)]} {
      set ::late_reset_loads($key) [llength [$net getITerms]]
    }
    if {$::late_reset_loads($key) >= 9} {
      continue
    }
    set other [$source getBBox]
    set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "late change: no reset net with room for another load"
  }
  incr ::late_reset_loads([$best getName])
  return $best
}

proc late_net {reference inst} {
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$::block findNet [late_escaped $name]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [late_escaped $name]]
      }
    }
    pin {
      set net [[[late_find $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "late change: $name/$pin has no net"
      }
    }
    reset {
      set net [late_reset_net $inst]
    }
    default {
      error "late change: unknown reference $reference"
    }
  }
  return $net
}

proc late_connect {name pin reference} {
  set inst [late_find $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "late change: $name has no pin $pin"
  }
  set net [late_net $reference $inst]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    late_touch $old
  }
  $iterm connect $net
  late_touch $net
}

# every load of a net of the lane, taken over by a net of the new logic
proc late_move {name pin reference} {
  set driver [[late_find $name] findITerm $pin]
  set old [$driver getNet]
  set net [late_net $reference [late_find $name]]
  if {[llength [$old getBTerms]] > 0} {
    error "late change: [$old getName] drives a port"
  }
  foreach iterm [$old getITerms] {
    if {$iterm ne $driver && ![dict exists $::late_ours [$iterm getInst]]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  late_touch $old
  late_touch $net
  lappend ::late_moved [[$driver getInst] getName]
}

# a copied cell, on a spare of its kind while the group has one and the cell may take it
proc late_cell {name master source} {
  if {$source eq "spare" && [info exists ::late_spares($master)] && [llength $::late_spares($master)] > 0} {
    set inst [lindex $::late_spares($master) 0]
    set ::late_spares($master) [lrange $::late_spares($master) 1 end]
    late_take_spare $inst
  } else {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
      error "late change: cannot create $name"
    }
    lappend ::late_new $inst
    dict set ::late_ours $inst 1
  }
  set ::late_inst($name) $inst
}

# The shape unit's weight is clocked by the unit's gated clock, as in the RTL. Its flop
# moves from the lane clock to the nearest leaf of that clock's tree that drives fewer than
# eight pins, since the kit's fanout limit of 8 holds on clocks too.
proc late_shape_clock {inst} {
  set box [$inst getBBox]
  set best ""
  set best_distance 0
  foreach sink [$::block getInsts] {
    if {![string match u_shape.word_smooth* [$sink getName]] || [$sink findITerm CLK] eq "NULL"} {
      continue
    }
    set net [[$sink findITerm CLK] getNet]
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getBBox]
        set distance [expr {abs([$driver xMin] - [$box xMin]) + abs([$driver yMin] - [$box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "late change: no leaf of the shape unit's clock"
  }
  return $best
}

proc late_flop {spare register qnet clock} {
  set inst [late_find $spare]
  late_take_spare $inst
  set net [odb::dbNet_create $::block [late_escaped $qnet]]
  [$inst findITerm Q] connect $net
  late_touch $net
  if {$clock eq "shape"} {
    set clock_iterm [$inst findITerm CLK]
    late_touch [$clock_iterm getNet]
    $clock_iterm disconnect
    set leaf [late_shape_clock $inst]
    $clock_iterm connect $leaf
    late_touch $leaf
    puts "late change: $spare ($register) on [$leaf getName]"
  }
  set ::late_inst($spare) $inst
  lappend ::late_flops $spare $register
}

# a tie cell of its own for a register without reset, as synthesis gives one
proc late_tie_high {name pin} {
  set inst [late_find $name]
  set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tiehi] ${name}_tie_high]
  set net [odb::dbNet_create $::block ${name}_high]
  [$tie findITerm L_HI] connect $net
  set iterm [$inst findITerm $pin]
  late_touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  late_touch $net
  lappend ::late_new $tie
}

set late_flops {}
if {[catch {source $::env(LATE_EDITS)} message]} {
  puts $::errorInfo
  error $message
}

# logic left without load
# The lane's cells whose every output lost its loads to the new logic are removed, and so
# is whatever then drives nothing else. Antenna diodes on their nets go with them.
proc late_is_diode {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc late_loaded {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach load [$net getITerms] {
      if {$load ne $iterm && ![late_is_diode [$load getInst]]} {
        return 1
      }
    }
  }
  return 0
}

set late_removed {}
set front $late_moved
# The front holds names, since a cell can be queued twice and removed in between.
while {[llength $front] > 0} {
  set inst [$block findInst [lindex $front 0]]
  set front [lrange $front 1 end]
  if {$inst eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch] || [late_loaded $inst]} {
    continue
  }
  set dead_nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend dead_nets $net
    } else {
      late_touch $net
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [$other getInst] ne $inst} {
          lappend front [[$other getInst] getName]
        }
      }
    }
  }
  foreach net $dead_nets {
    foreach load [$net getITerms] {
      set diode [$load getInst]
      if {[late_is_diode $diode]} {
        lappend late_removed [$diode getName]
        odb::dbInst_destroy $diode
      }
    }
  }
  lappend late_removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $dead_nets {
    dict unset late_touched [$net getName]
    odb::dbNet_destroy $net
  }
}
set removed_file [open $::env(RESULTS_DIR)/late_removed.txt w]
puts $removed_file [join [lsort $late_removed] \n]
close $removed_file

# tie nets of used spares
set ties_freed 0
foreach tie [$block getInsts] {
  if {![string match spare_*_tie [$tie getName]]} {
    continue
  }
  set iterm [$tie findITerm L_LO]
  set net [$iterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    $tie setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    odb::dbNet_destroy $net
    incr ties_freed
  }
}

# every pin of a new or used cell must be joined
foreach inst [concat $late_new $late_used] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "late change: [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}
global_connect

set used_report {}
foreach inst $late_used {
  dict incr used_report [[$inst getMaster] getName]
}
puts "late change: [llength $late_new] cells added, [llength $late_used] spares used ($used_report),\
  [llength $late_removed] cells removed, $ties_freed tie cells freed, [dict size $late_touched] nets touched"

# placement of the new cells
# Each new cell starts at the centre of the pins that it joins, over forty rounds, so that
# the cells of the new logic pull together between the lane's cells that they join.
set start [[lindex $late_used 0] getBBox]
foreach inst $late_new {
  $inst setLocation [$start xMin] [$start yMin]
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $late_new {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst} {
          continue
        }
        set box [$owner getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

set free [dict create]
foreach inst $late_new {
  $inst setPlacementStatus PLACED
  dict set free [$inst getName] 1
}
late_legalize $free
estimate_parasitics -placement
late_slacks placed

set late_resized {}
late_repair 0.2
check_placement -verbose
estimate_parasitics -placement
late_slacks sized
late_smooth_paths

if {[info exists ::env(LATE_PLACE_ONLY)]} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_late_placed.odb
  exit
}

source $::env(FASTROUTE_TCL)
late_route

set places_file [open $::env(RESULTS_DIR)/late_start_places.txt w]
dict for {name place} $start_places {
  puts $places_file [list $name {*}$place]
}
close $places_file
orfs_write_db $::env(RESULTS_DIR)/5_4_late_routed.odb
