# Every lane pin is on the spine (east) edge of the logic band, on Metal3, two tracks apart,
# with ten tracks between groups.
# Groups run from the north end, where the crossing of band and spine lies for an R0 lane:
# the sample port first, since its wires are the longest single-cycle hops, then clock and
# reset, the estimator, configuration, the epoch timer, status and scan.
set groups {
  {smp_req_* smp_take_* smp_rsp_*}
  {core_clk rst_n test_mode}
  {est_evt_* est_rd_*}
  {cfg_*}
  {blk_*}
  {stat_*}
  {scan_*}
}
set track 0.42
set pitch 2
set group_gap 10

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_x [expr {[[$block getDieArea] xMax] / double($dbu) - 0.4}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# the column starts below the north SRAM's halo, on a Metal3 track
set band_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_hist* [$inst getName]]} {
    set band_top [expr {[[$inst getBBox] yMin] / double($dbu) - $halo_y}]
  }
}
set index [expr {int(floor($band_top / $track)) - $pitch}]

set placed {}
foreach group $groups {
  set names {}
  foreach port [get_ports $group] {
    lappend names [get_name $port]
  }
  foreach name [lsort -dictionary $names] {
    place_pin -pin_name $name -layer Metal3 -location [list $pin_x [expr {$index * $track}]] \
      -pin_size {0.8 0.2} -force_to_die_boundary
    lappend placed $name
    incr index -$pitch
  }
  incr index [expr {$pitch - $group_gap}]
}

# a port left out of every group would be placed nowhere
set ports [llength [get_ports *]]
if {[llength $placed] != $ports} {
  error "pins.tcl placed [llength $placed] of $ports ports"
}
