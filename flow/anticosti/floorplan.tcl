set block [ord::get_db_block]

# pad order along each row, west and east from south to north, north and south from west to east
# Supplies separate the signal groups. The sample and host clocks face the band's ends, core_clk
# takes the north-east corner, and the north edge spreads its core supplies along the ring.
set pad_rows {
  IO_WEST {
    vdd
    sample_l2_i[3] sample_l2_i[2] sample_l2_i[1] sample_l2_i[0]
    sample_l2_q[3] sample_l2_q[2] sample_l2_q[1] sample_l2_q[0]
    vss sample_clk iovdd
    sample_l1_q[0] sample_l1_q[1] sample_l1_q[2] sample_l1_q[3]
    sample_l1_i[0] sample_l1_i[1] sample_l1_i[2] sample_l1_i[3]
  }
  IO_NORTH {
    vdd iovss vss iovdd iovss vdd iovdd vss iovss
    time_mark epoch_strobe
    iovdd iovss vdd iovdd vss iovss vdd iovdd vss iovss
    core_clk
  }
  IO_EAST {
    vdd
    host_rx_data[0] host_rx_data[1] host_rx_data[2] host_rx_data[3] host_rx_frame
    vss host_clk vdd iovss
    host_tx_frame host_tx_data[0] host_tx_data[1] host_tx_data[2] host_tx_data[3]
    iovdd vss
  }
  IO_SOUTH {
    vss scan_in[0] scan_out[0] iovdd scan_in[2] scan_out[2] iovss
    vdd rst_n vss test_mode vdd scan_en vss iovdd
    scan_in[1] scan_out[1] iovss scan_in[3] scan_out[3] vdd
  }
}
set row_edges {IO_WEST west IO_NORTH north IO_EAST east IO_SOUTH south}

# a signal pad is the pad cell on its port's net, a supply pad the next unused one of its kind on the edge
proc pad_of_port {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 901 "port $port is not in the netlist"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[$iterm getInst] getName]
    }
  }
  utl::error FLW 902 "port $port has no pad cell"
}

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows 140 um in from the die edge: seal ring offset and bond pad
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

# pads at an even pitch along each row, so that a filler separates any two pads
set placed {}
foreach {row_name edge} $row_edges {
  set pads [dict get $pad_rows $row_name]
  set box [lindex [lmap row [$block getRows] {
    if {[$row getName] ne $row_name} continue
    $row getBBox
  }] 0]
  if {$edge in {west east}} {
    set row_start [ord::dbu_to_microns [$box yMin]]
    set row_length [ord::dbu_to_microns [$box dy]]
  } else {
    set row_start [ord::dbu_to_microns [$box xMin]]
    set row_length [ord::dbu_to_microns [$box dx]]
  }
  set count [llength $pads]
  set pitch [expr {int($row_length / $count)}]
  set first [expr {int(($row_length - ($count - 1) * $pitch - 80) / 2)}]
  set used {}
  foreach pad $pads {
    if {$pad in {vdd vss iovdd iovss}} {
      set candidates [lsort -dictionary [lmap inst [$block getInsts] {
        set name [$inst getName]
        if {![string match "u_pad_${pad}_${edge}_*" $name] || $name in $used} continue
        set name
      }]]
      if {![llength $candidates]} {
        utl::error FLW 903 "no $pad pad left for the $edge edge"
      }
      set inst_name [lindex $candidates 0]
    } else {
      set inst_name [pad_of_port $block $pad]
    }
    lappend used $inst_name
    place_pad -row $row_name -location [expr {$row_start + $first}] $inst_name
    set first [expr {$first + $pitch}]
  }
  lappend placed {*}$used
}

# every pad in the netlist has a place
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [$inst getName] ni $placed} {
    utl::error FLW 904 "pad [$inst getName] is in no row"
  }
}

# corners, fillers, ring connections and bond pads
place_corners sg13g2_Corner
foreach {row_name edge} $row_edges {
  place_io_fill -row $row_name sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}
remove_io_rows

# lanes in the quadrants, every lane's pins facing the spine
namespace upvar ::outline lane_width lane_width lane_height lane_height margin_x margin_x \
  margin_y margin_y row_height row_height site_width site_width
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set west_x [expr {$core_left + $margin_x}]
set east_x [expr {$core_right - $margin_x - $lane_width}]
set south_y [expr {$core_bottom + $margin_y}]
set north_y [expr {$core_top - $margin_y - $lane_height}]
set lanes [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "corr_lane"} continue
  $inst getName
}]]
if {[llength $lanes] != 4} {
  utl::error FLW 905 "expected four corr_lane instances, found [llength $lanes]"
}
# Macros go exactly on the site and row grid, where place_macro would move them to align pins with tracks.
proc place_exactly {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# The lane's pins lie in the upper part of its east edge, so unmirrored lanes take the south
# row and lanes mirrored about the horizontal axis the north row, all pins near the band.
set pin_bottom $lane_height
set pin_west $lane_width
foreach mterm [[[$block findInst [lindex $lanes 0]] getMaster] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  set pin_bottom [expr {min($pin_bottom, [ord::dbu_to_microns [$box yMin]])}]
  set pin_west [expr {min($pin_west, [ord::dbu_to_microns [$box xMin]])}]
}
if {$pin_bottom < $lane_height / 3 || $pin_west < $lane_width - 1.0} {
  utl::error FLW 906 "lane pins reach ($pin_west, $pin_bottom) um, outside the upper two thirds of the east edge"
}
foreach name $lanes location [list \
  "$west_x $south_y R0" "$east_x $south_y MY" "$west_x $north_y MX" "$east_x $north_y R180"] {
  place_exactly [$block findInst $name] {*}$location
}

# band between the lane rows: the two sample buffers across its middle at its ends, in R0 so
# that their pins face the lower channel, and nothing in the crossing of band and spine, which
# every vertical top-level wire must pass below Metal5.
set band_bottom [expr {$south_y + $lane_height}]
set band_top $north_y
set sbuf_l1 [$block findInst u_sbuf_l1.u_macro]
set sbuf_l2 [$block findInst u_sbuf_l2.u_macro]
set sram_height [ord::dbu_to_microns [[$sbuf_l1 getMaster] getHeight]]
set sbuf_width [ord::dbu_to_microns [[$sbuf_l2 getMaster] getWidth]]
set sram_y [expr {$band_bottom + round(($band_top - $band_bottom - $sram_height) / 2 / $row_height) * $row_height}]
set sbuf_l2_x [expr {floor(($core_right - $sbuf_width) / $site_width) * $site_width}]
place_exactly $sbuf_l1 $core_left $sram_y R0
place_exactly $sbuf_l2 $sbuf_l2_x $sram_y R0

# The reference table sits in the north arm of the spine, above the north lanes' pins, in R0 so
# that its pins face south. The estimator gathers between it and the band, where the lanes'
# estimator ports are.
set ref [$block findInst u_ref.u_macro]
set ref_width [ord::dbu_to_microns [[$ref getMaster] getWidth]]
set spine_centre [expr {($core_left + $core_right) / 2}]
set ref_x [expr {round(($spine_centre - $ref_width / 2) / $site_width) * $site_width}]
set ref_y [expr {$north_y + round(($lane_height - $pin_bottom + 80.0) / $row_height) * $row_height}]
place_exactly $ref $ref_x $ref_y R0

# The core margin beside the lanes is only a few rows wide. It carries the wires to the pads
# and the clock trunk, so it gets no logic, which would otherwise pile up there near its pads
# and fail to legalize. The band's ends and the spine's ends stay open.
set lane_east_x [expr {$west_x + $lane_width}]
set lane_top_y [expr {$north_y + $lane_height}]
foreach region [list \
  [list $core_left $core_bottom $west_x $band_bottom] \
  [list $core_left $band_top $west_x $core_top] \
  [list [expr {$east_x + $lane_width}] $core_bottom $core_right $band_bottom] \
  [list [expr {$east_x + $lane_width}] $band_top $core_right $core_top] \
  [list $west_x $core_bottom $lane_east_x $south_y] \
  [list $east_x $core_bottom [expr {$east_x + $lane_width}] $south_y] \
  [list $west_x $lane_top_y $lane_east_x $core_top] \
  [list $east_x $lane_top_y [expr {$east_x + $lane_width}] $core_top]] {
  create_blockage -region $region
}
