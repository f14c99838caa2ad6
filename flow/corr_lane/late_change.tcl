source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

proc late_slacks {label} {
  global slow fast
  set setup [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
  set hold_slow [sta::time_sta_ui [sta::worst_slack_scene $slow min]]
  set hold_fast [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
  puts [format "late change %s: setup %.3f ns (TNS %.3f), hold slow %.3f ns, hold fast %.3f ns" \
    $label $setup $tns $hold_slow $hold_fast]
}

# signed-off timing
define_process_corner -ext_model_index 0 X
read_spef $::env(ECO_SOURCE)/6_final.spef
late_slacks before
report_checks -path_delay max -group_path_count 1 -format end -fields {slew cap} \
  -through [get_pins u_shape.word_smooth*/D]

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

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

# a copied cell, on a spare of its kind while the group has one
proc late_cell {name master} {
  if {[info exists ::late_spares($master)] && [llength $::late_spares($master)] > 0} {
    set inst [lindex $::late_spares($master) 0]
    set ::late_spares($master) [lrange $::late_spares($master) 1 end]
    late_take_spare $inst
  } else {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
      error "late change: cannot create $name"
    }
    lappend ::late_new $inst
  }
  set ::late_inst($name) $inst
}

# The shape unit's weight is clocked by the unit's gated clock, as in the RTL. Its flop
# moves from the lane clock to the nearest leaf of that clock's tree.
proc late_shape_clock {inst} {
  set box [$inst getBBox]
  set best ""
  set best_distance 0
  foreach sink [$::block getInsts] {
    if {![string match u_shape.word_smooth* [$sink getName]] || [$sink findITerm CLK] eq "NULL"} {
      continue
    }
    set net [[$sink findITerm CLK] getNet]
    if {![string match *u_shape.gclk* [$net getName]]} {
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
  set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tiehi] ${name}_high]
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
  $ties_freed tie cells freed, [dict size $late_touched] nets touched"

# placement of the new cells
# The global placer spreads the new cells among their own pins with every other cell locked,
# so that only new cells move, and the legalizer then puts them on free sites. Every locked
# cell is placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $late_new $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $late_new {
  $inst setPlacementStatus PLACED
}
global_placement -density 0.9 -pad_left 0 -pad_right 0
detailed_placement
estimate_parasitics -placement
late_slacks placed

# Only the new cells are free for sizing, and the repair only sizes, so that no other cell
# or net changes.
foreach inst [$block getInsts] {
  if {[lsearch -exact $late_new $inst] < 0} {
    $inst setDoNotTouch 1
  }
}
repair_timing -setup -sequence "sizeup" -setup_margin 0.1 -repair_tns 100 -verbose
detailed_placement
foreach inst [$block getInsts] {
  if {[lsearch -exact $late_new $inst] < 0} {
    $inst setDoNotTouch 0
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
estimate_parasitics -placement
late_slacks sized

# wires of every net whose pins changed
set destroyed 0
dict for {name flag} $late_touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "late change: $destroyed wires destroyed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_late.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_late_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_late.log \
  -droute_end_iter 64 -verbose 1

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_late_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_late.log \
    -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/late_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is written first, since extraction drops the router's patches.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
set spef $::env(RESULTS_DIR)/5_4_late.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
late_slacks after
report_checks -path_delay max -group_path_count 1 -format end -fields {slew cap} \
  -through [get_pins u_shape.word_smooth*/D]

file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
