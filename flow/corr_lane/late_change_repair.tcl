source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# Extraction orders the database's wires again, and the detailed router then reads some of
# them as non-orthogonal (DRT-1010, late 8). This session therefore never extracts the
# database that it routes. It reads the SPEF that a session of its own extracted from the
# first route, with sign-off's corner scales, and routes only the nets that its repair changes.
read_db $::env(RESULTS_DIR)/5_4_late_routed.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
source $::env(LATE_PROCS)
source $::env(FASTROUTE_TCL)

proc late_read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(LATE_PARASITICS)_$corner.spef
  }
}
late_read_parasitics
late_slacks routed
late_smooth_paths

# cells and connections before the repair
proc late_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$iterm getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set pins_before [$net getName] [late_net_pins $net]
  }
}

global_route -start_incremental

# A net that the repair changes loses its SPEF parasitics and would otherwise be timed by wire
# load, which reads no wire at all. Placement estimates are set up first, and the SPEF is read
# again over them, so that only changed nets take the estimate.
estimate_parasitics -placement
late_read_parasitics

# setup by sizing, then buffers
# A resized cell keeps its nets and pin names, so the SPEF is read again after each round.
# Pin swaps would leave the SPEF naming the wrong pins. Buffers are tried only once sizing
# gains nothing more, and the margin covers the resizer's optimism on the nets it estimates.
proc late_masters {} {
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc late_changes {masters} {
  set changed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend ::late_new $name
    } elseif {[dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    } elseif {![dict exists $::free $name]} {
      lappend ::late_resized $name
    }
    dict set ::free $name 1
    incr changed
  }
  return $changed
}

set free [dict create]
set late_new {}
set late_resized {}
set margin 0.2
set repair_args [list -setup -setup_margin $margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -verbose]
for {set round 1} {$round <= 4} {incr round} {
  if {[sta::time_sta_ui [sta::worst_slack_scene $slow max]] >= $margin} {
    break
  }
  set masters [late_masters]
  repair_timing {*}$repair_args -sequence sizeup -skip_buffering
  late_read_parasitics
  set changed [late_changes $masters]
  late_slacks "sizing round $round ($changed cells)"
  if {$changed > 0} {
    continue
  }
  if {[sta::time_sta_ui [sta::worst_slack_scene $slow max]] >= 0.0} {
    break
  }
  set masters [late_masters]
  repair_timing {*}$repair_args -sequence sizeup,buffer
  late_read_parasitics
  set changed [late_changes $masters]
  late_slacks "buffer round $round ($changed cells)"
  if {$changed == 0} {
    break
  }
}
late_legalize $free 10
check_placement -verbose
puts "late change: second repair resized [llength $late_resized] cells of the lane, [llength $late_new] cells added"

# changed nets
# A net is routed again when its pins changed or a cell on it moved or changed its size, and
# every other wire is kept. The resizer already drops the wires of the nets on a cell that
# it resizes while the incremental global route is open.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  set name [$net getName]
  if {$wire ne "NULL" && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [late_net_pins $net])} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "late change: $destroyed wires destroyed, $unrouted nets without a wire"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_late_repair.rpt
late_detail 5_5_late_repair
if {![design_is_routed]} {
  error "late change: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set moved {}
set places_file [open $::env(RESULTS_DIR)/late_start_places.txt]
while {[gets $places_file line] >= 0} {
  lassign $line name x y
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne [list $x $y]} {
    lappend moved $name
  }
}
close $places_file
set moved_file [open $::env(RESULTS_DIR)/late_moved.txt w]
puts $moved_file [join [lsort $moved] \n]
close $moved_file
puts "late change: [llength $moved] cells of the lane moved"

# The database is written before the check extraction, which reorders its wires.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
define_process_corner -ext_model_index 0 X
late_extract $::env(RESULTS_DIR)/5_4_late.spef
late_slacks after
late_smooth_paths

file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
