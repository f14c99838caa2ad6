source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# Each mode is repaired in a session of its own, on sign-off's constraints for that mode and
# on parasitics extracted as sign-off extracts them (signoff_eco_parasitics.tcl), and only the
# nets that the session changes are routed again.
set mode $::env(ECO_MODE)
log_cmd read_db $::env(ECO_INPUT)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stem $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

proc violators {check corner} {
  sta::redirect_string_begin
  report_check_types $check -violators -scenes [sta::find_scene $corner] -no_line_splits -max_count 100000
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc figures {label} {
  foreach corner {slow typ fast} {
    set scene [sta::find_scene $corner]
    set counts {}
    foreach check {-max_slew -max_capacitance -max_fanout} {
      lappend counts [llength [violators $check $corner]]
    }
    puts [format "signoff eco %s %s %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f), %d slew, %d capacitance, %d fanout" \
      $::mode $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]] {*}$counts]
  }
  lassign [clock_slew] worst worst_pin
  puts [format "signoff eco %s %s: worst register clock slew at the typical corner %.1f ps at %s" $::mode $label \
    [expr {$worst * 1000}] $worst_pin]
}

# register clock pins by their slew at the typical corner, worst first
proc clock_slews {} {
  set slews {}
  foreach pin [all_registers -clock_pins] {
    sta::redirect_string_begin
    report_slews -scenes typ -digits 4 [get_full_name $pin]
    set text [sta::redirect_string_end]
    set slew 0
    foreach value [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
      if {[string first : $value] < 0 && $value > $slew} {
        set slew $value
      }
    }
    lappend slews [list $slew [get_full_name $pin]]
  }
  return [lsort -real -decreasing -index 0 $slews]
}

proc clock_slew {} {
  return [lindex [clock_slews] 0]
}

proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}
proc is_macro_pin {name} {
  set inst [sta::sta_to_db_inst [[get_pins $name] instance]]
  return [string match RM_IHPSG13_* [[$inst getMaster] getName]]
}
# reports for the comparison with sign-off
proc reports {label} {
  set prefix $::env(REPORTS_DIR)/signoff_eco_${::mode}_$label
  foreach corner {slow typ fast} {
    set scene [sta::find_scene $corner]
    report_checks -path_delay max -scenes $scene -group_path_count 20 -endpoint_path_count 1 \
      -format end -digits 4 > ${prefix}_${corner}_setup.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 20 -endpoint_path_count 1 \
      -format end -digits 4 > ${prefix}_${corner}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene \
      -no_line_splits -digits 4 > ${prefix}_${corner}_electrical.rpt
  }
  report_checks -path_delay max -scenes [sta::find_scene slow] -fields {slew cap fanout} -digits 4 \
    > ${prefix}_slow_path.rpt
  foreach corner {slow typ} {
    set slews [open ${prefix}_${corner}_sram_inputs.rpt w]
    foreach pin [get_pins {u_sbuf_l1.u_macro/A_DIN* u_sbuf_l2.u_macro/A_DIN*}] {
      sta::redirect_string_begin
      report_slews -scenes $corner -digits 4 [get_full_name $pin]
      puts -nonewline $slews [sta::redirect_string_end]
    }
    close $slews
  }
}

# sign-off's parasitics of the input, one SPEF a corner
proc read_parasitics {} {
  foreach corner {slow typ fast} {
    log_cmd read_spef -corner $corner $::env(ECO_PARASITICS)_$corner.spef
  }
}
read_parasitics
figures before
reports before

# cells and connections before any edit
remove_fillers
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$iterm getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

# pad wires
# The pad wires cross the core margin, which has no rows, so in functional mode they are kept
# from repeaters. Shift mode leaves them free, since hold at the input pads may need delay there.
set pad_nets {}
foreach inst [expr {$mode eq "shift" ? {} : [$block getInsts]}] {
  if {![[$inst getMaster] isPad]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend pad_nets $net
    }
  }
}

# slow placement buffers
# A placement buffer on a path short of the margin that drives its net at more than 0.35 ns of
# slew is sized to sg13g2_buf_8 in place. Other slow drivers are left to the resizer, since a
# buffer beside them made the product path 0.04 ns worse at sign-off (second func pass).
set slow_buffers {}
foreach path_end [find_timing_paths -path_delay max -scenes [sta::find_scene slow] -slack_max 0.05 \
                    -group_path_count 100 -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < 0.35} {
      continue
    }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[regexp {^sg13g2_buf_[124]$} [$master getName]]} {
      dict set slow_buffers [get_full_name [$pin instance]] [list [$master getName] [get_property $pin slew_max]]
    }
  }
}
dict for {name details} $slow_buffers {
  lassign $details master slew
  puts "signoff eco: $name ($master) at $slew ns, sized to sg13g2_buf_8"
  replace_cell $name sg13g2_buf_8
}
puts "signoff eco: [dict size $slow_buffers] placement buffers on short paths sized"

# slow logic drivers
# A logic gate on a path short of the stage's setup margin (0.25 ns, below) that drives its net
# at 0.7 ns of slew or more gets an sg13g2_buf_8 at its output pin, which then drives the net.
# In release run 7 the chip's worst path came to the stage at -0.58 ns through _31295_
# (sg13g2_xnor2_1, which has no larger size), driving 113 fF of wire at 1.46 ns of slew; sizing
# cannot reach such a driver, and buffering is off on the routed database. With the paths
# within 0.05 ns of zero only, the next path of the same shape stayed at +0.113 ns (_31312_,
# sg13g2_xor2_1, 64.7 fF at 0.85 ns). With 0.8 ns, release run 9's chip came to the stage at
# +0.209 ns, below release 1.1's +0.220 ns, through _41576_ (sg13g2_a22oi_1, which has no larger
# size) driving 54.0 fF to u_est.a_product[6] at 0.73 ns, whose setup time then read 0.52 ns;
# the stage left it, since the path lay above the old margin. On that database, 0.7 ns and the
# 0.25 ns margin buffer that gate, sizing follows, and the next extraction reads +0.295 ns; the
# margin alone, by sizing, +0.226 ns. The threshold stays above the other slews of the product
# path, whose buffer beside a driver had cost 0.04 ns at sign-off.
set slow_gates {}
foreach path_end [find_timing_paths -path_delay max -scenes [sta::find_scene slow] -slack_max 0.25 \
                    -group_path_count 100 -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < 0.7} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    set net [sta::sta_to_db_pin $pin]
    if {[$master isPad] || [$master isBlock] || [regexp {^sg13g2_(buf|inv)_} [$master getName]] ||
        [[$net getNet] isDoNotTouch]} {
      continue
    }
    dict set slow_gates [get_full_name $pin] [list [$master getName] [get_property $pin slew_max]]
  }
}
dict for {name details} $slow_gates {
  lassign $details master slew
  set pin [get_pins $name]
  puts "signoff eco: $name ($master) at $slew ns, an sg13g2_buf_8 beside it drives its net"
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects $pin]] \
    -location [pin_xy $pin] -buffer_name eco_close_drive_ -net_name eco_close_drive_net_
}
puts "signoff eco: [dict size $slow_gates] slow logic drivers on short paths buffered"

# A net that an edit changes loses its SPEF parasitics. Without an estimate the resizer then
# times it by wire load, which reads zero wire here and claimed 0.2 ns of pin swaps that sign-off
# never saw. Placement estimates are set up first, so that changed nets get those instead, and
# the SPEF is read again over them. The buffers sized above keep their extracted wires.
estimate_parasitics -placement
read_parasitics
figures "after slow drivers"

# latest sinks
# The tree stage balances its groups with chains of sg13g2_buf_4 counted in steps of 0.12 ns,
# and each stage reads 0.13 to 0.17 ns at sign-off, so that a chain overshoots by up to half a
# stage. In release run 10 the lanes' chain of two (0.318 ns) set the target 0.064 ns past the
# latest group, and the groups behind the clock_gates branch's chain of three came out latest:
# insertion 2.866 ns (u_est.grad_refl[15], jacobian gate) against release 1.1's 2.839 ns, with
# the lane registers at 2.854 ns. In func mode, the latest sink's path is searched for a chain
# buffer (clock_balance*, sg13g2_buf_4), which is sized to sg13g2_buf_8, about 0.035 ns faster
# with the same input load on its driver. A change stands where it makes the latest sink
# earlier, leaves the earliest sink where it was, so that skew only falls, and keeps hold; the
# search then goes on from the new latest sink. The step comes ahead of the sizing, which then
# repairs the paths into the earlier sinks: on run 10's chip, each of the clock_gates branch's
# three chain buffers cost 0.023 to 0.035 ns of setup at this point (0.184 ns), which the sizing
# had raised to 0.251 ns in one round. The worst setup slack may therefore fall by 0.05 ns from
# the lower of its value at the start of the step and the sizing margin (0.25 ns). A lane's
# sinks are its clock pin plus the lane's clock tree path times the SDC's derates (1.05 late,
# 0.95 early), read at the pin's slew between the view's models of each clock slew: the view
# itself gives it at the first clock slew (0.05 ns), 0.03 ns short of the 0.1 ns at the chip's
# lane pins (run 10: the lanes' latest sink 1.223 ns behind the pin in the flat check).
proc lane_tree_path {corner kind} {
  set env_name [dict get {slow ADDITIONAL_SLOW_LIBS fast ADDITIONAL_FAST_LIBS} $corner]
  foreach lib $::env($env_name) {
    if {![string match *corr_lane_$corner.lib $lib]} {
      continue
    }
    set file [open $lib]
    set text [read $file]
    close $file
    set at [string first {lu_table_template(view_check)} $text]
    if {$at < 0 || ![regexp -start $at {index_1\("([0-9., ]+)"\)} $text -> slews]} {
      error "signoff eco: no clock slews in the view_check template of $lib"
    }
    set table {}
    set index 0
    foreach slew [split [string map {" " ""} $slews] ,] {
      set model [file rootname $lib]/arcs_$index.lib
      set file [open $model]
      set text [read $file]
      close $file
      set at [string first {pin("core_clk")} $text]
      if {$at < 0 || ![regexp -start $at "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" \
          $text -> value]} {
        error "signoff eco: no ${kind}_clock_tree_path at core_clk in $model"
      }
      lappend table $slew $value
      incr index
    }
    return $table
  }
  error "signoff eco: no corr_lane view of the $corner corner in $env_name"
}
# a lane's clock tree path at the slew at its clock pin, between the models' clock slews
proc lane_path_at {table slew} {
  if {$slew eq ""} {
    error "signoff eco: no slew at a lane clock pin"
  }
  set last [expr {[llength $table] - 2}]
  for {set i 0} {$i < $last} {incr i 2} {
    lassign [lrange $table $i [expr {$i + 3}]] s0 v0 s1 v1
    if {$slew <= $s1 || $i + 2 == $last} {
      set f [expr {max(0.0, ($slew - $s0) / ($s1 - $s0))}]
      return [expr {$v0 + $f * ($v1 - $v0)}]
    }
  }
  return [lindex $table 1]
}
proc sink_span {} {
  set latest -1e9
  set latest_pin ""
  set earliest 1e9
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      continue
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] eq "corr_lane"} {
      set late [expr {$late + 1.05 * [lane_path_at $::lane_late [get_property $pin slew_max_rise]]}]
      set early [expr {$early + 0.95 * [lane_path_at $::lane_early [get_property $pin slew_min_rise]]}]
    }
    if {$late > $latest} {
      set latest $late
      set latest_pin $pin
    }
    set earliest [expr {min($earliest, $early)}]
  }
  return [list $latest $latest_pin $earliest]
}
proc worst_slacks {} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set hold 1e3
  foreach corner {slow typ fast} {
    set hold [expr {min($hold, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]])}]
  }
  return [list $setup $hold]
}
proc chain_buffers {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set chain {}
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match clock_balance* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_4"} {
      lappend chain [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
  }
  return $chain
}
set chain_sized 0
if {$::mode eq "func"} {
  set ::lane_late [lane_tree_path slow max]
  set ::lane_early [lane_tree_path fast min]
  lassign [sink_span] latest latest_pin earliest
  lassign [worst_slacks] setup hold
  set setup_floor [expr {min($setup, 0.25) - 0.05}]
  puts [format "signoff eco: latest sink %.3f ns at %s, earliest %.3f ns, setup %.3f ns, hold %.3f ns" \
    $latest [get_full_name $latest_pin] $earliest $setup $hold]
  for {set step 0} {$step < 12} {incr step} {
    set sized_here 0
    foreach buffer [chain_buffers $latest_pin] {
      replace_cell $buffer sg13g2_buf_8
      lassign [sink_span] new_latest new_pin new_earliest
      lassign [worst_slacks] new_setup new_hold
      if {$new_latest < $latest - 0.002 && $new_earliest >= $earliest - 0.001 &&
          $new_setup >= $setup_floor && $new_hold >= min($hold, 0.05)} {
        puts [format "signoff eco: %s sized to sg13g2_buf_8 on the path to %s: latest sink %.3f to %.3f ns (%s), earliest %.3f to %.3f ns, setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
          $buffer [get_full_name $latest_pin] $latest $new_latest [get_full_name $new_pin] $earliest $new_earliest \
          $setup $new_setup $hold $new_hold]
        set latest $new_latest
        set latest_pin $new_pin
        set earliest $new_earliest
        set setup $new_setup
        set hold $new_hold
        incr chain_sized
        set sized_here 1
        break
      }
      replace_cell $buffer sg13g2_buf_4
      puts [format "signoff eco: %s left as sg13g2_buf_4: latest sink %.3f ns would be %.3f, earliest %.3f ns %.3f, setup %.3f ns %.3f, hold %.3f ns %.3f" \
        $buffer $latest $new_latest $earliest $new_earliest $setup $new_setup $hold $new_hold]
    }
    if {!$sized_here} {
      break
    }
  }
}
puts "signoff eco: $chain_sized balance chain buffers sized to sg13g2_buf_8"
# A cell that was swapped, even back, leaves its nets' parasitics marked for estimation, and
# the resizer then stops (EST-0104), so the estimates and the SPEF are set up again as above.
if {$::mode eq "func"} {
  estimate_parasitics -placement
  read_parasitics
  figures "after balance chains"
}

# setup by sizing in place
# The resizer estimates the nets of every cell that it resizes, and reads them faster than
# sign-off does (one pass claimed 0.215 ns, of which sign-off saw 0.07). A resized cell keeps
# its nets and pin names, so the SPEF is read again after each round. Pin swaps would leave the
# SPEF naming the wrong pins, so they are off. Any footprint may be taken, since the platform's
# own left the product path at -0.147 ns. Buffering stops on the routed database (RSZ-0074)
# and buffer removal crashes on its slew estimate, so both are off. The margin of 0.25 ns covers
# the 0.17 ns that an earlier pass lost between the resizer's figure and sign-off's, and lies
# above release 1.1's chip setup (+0.220 ns), which later releases keep.
set ::env(SETUP_SLACK_MARGIN) 0.25
set ::env(SETUP_MOVE_SEQUENCE) sizeup
set ::env(SKIP_PIN_SWAP) 1
set ::env(MATCH_CELL_FOOTPRINT) 0
set ::env(SKIP_GATE_CLONING) 1
set ::env(SKIP_BUFFER_REMOVAL) 1
for {set round 1} {$round <= 3} {incr round} {
  if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] >= $::env(SETUP_SLACK_MARGIN)} {
    break
  }
  repair_timing_helper -setup -skip_buffering
  read_parasitics
  figures "after sizing round $round"
}

# useful skew
# A register still short of setup after sizing gets a cell of its own ahead of its clock pin,
# the shortest that brings it to the margin, where the paths that it launches and the hold
# checks at its inputs in this mode leave room. The product registers are clocked 0.3 ns
# before the multiplier registers that launch into them, and launch with about 1 ns to spare.
set skew_margin 0.1
set skew_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
proc register_slacks {inst} {
  set setup 1e3
  set hold 1e3
  set launch 1e3
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set setup [expr {min($setup, [get_property $pin slack_max])}]
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    } elseif {$direction eq "output"} {
      set launch [expr {min($launch, [get_property $pin slack_max])}]
    }
  }
  return [list $setup $launch $hold]
}
set skew_registers {}
foreach path_end [find_timing_paths -path_delay max -scenes [sta::find_scene slow] -slack_max 0.05 \
                    -group_path_count 100 -endpoint_path_count 1] {
  set pin [$path_end pin]
  if {[$pin is_top_level_port] || [is_macro_pin [get_full_name $pin]]} {
    continue
  }
  set inst [$pin instance]
  if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock] &&
      [llength [get_pins -of_objects $inst -filter "is_register_clock == 1"]] == 1} {
    dict set skew_registers [get_full_name $inst] 1
  }
}
set skew_buffers 0
foreach name [dict keys $skew_registers] {
  set inst [get_cells $name]
  set clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"]
  lassign [register_slacks $inst] setup launch hold
  if {$launch < $skew_margin + 0.03 || $hold < 0.08} {
    puts [format "signoff eco: %s at %.3f ns of setup, launch %.3f ns and hold %.3f ns leave no room" $name $setup $launch $hold]
    continue
  }
  set clock_net [get_full_name [get_nets -of_objects $clock_pin]]
  insert_buffer -buffer_cell [lindex $skew_cells 0] -load_pins $clock_pin -location [pin_xy $clock_pin] \
    -buffer_name eco_close_skew_ -net_name eco_close_skew_net_
  set skew_net [get_nets -of_objects $clock_pin]
  set buffer [get_full_name [[lindex [get_pins -of_objects $skew_net -filter "direction == output"] 0] instance]]
  [sta::sta_to_db_net $skew_net] setSigType CLOCK
  set chosen ""
  foreach cell $skew_cells {
    replace_cell $buffer $cell
    lassign [register_slacks $inst] new_setup new_launch new_hold
    if {$new_launch < $skew_margin || $new_hold < 0.05} {
      break
    }
    set chosen $cell
    if {$new_setup >= $skew_margin} {
      break
    }
  }
  if {$chosen eq ""} {
    remove_buffers [get_cells $buffer]
    puts [format "signoff eco: %s at %.3f ns of setup, no clock delay fits" $name $setup]
    continue
  }
  replace_cell $buffer $chosen
  lassign [register_slacks $inst] new_setup new_launch new_hold
  puts [format "signoff eco: %s clocked through %s (%s): setup %.3f to %.3f ns, launch %.3f to %.3f ns, hold %.3f to %.3f ns" \
    $name $buffer $chosen $setup $new_setup $launch $new_launch $hold $new_hold]
  incr skew_buffers
}
puts "signoff eco: $skew_buffers registers given clock delay"
figures "after useful skew"

# macro pins
# An SRAM input over its slew limit gets a buffer beside the pin, which then sees only a short
# stub, and an SRAM output over its capacitance limit a buffer beside the pin that drives the
# rest of the net.
set over_slew {}
set over_capacitance {}
foreach corner {slow typ fast} {
  lappend over_slew {*}[violators -max_slew $corner]
  lappend over_capacitance {*}[violators -max_capacitance $corner]
}
set over_slew [lsort -unique $over_slew]
set over_capacitance [lsort -unique $over_capacitance]
set macro_buffers 0
foreach name $over_slew {
  set pin [get_pins $name]
  if {![is_macro_pin $name] || [get_property $pin direction] ne "input"} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -location [pin_xy $pin] \
    -buffer_name eco_close_in_ -net_name eco_close_in_net_
  incr macro_buffers
}
foreach name $over_capacitance {
  set pin [get_pins $name]
  if {![is_macro_pin $name] || [get_property $pin direction] ne "output"} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects $pin]] \
    -location [pin_xy $pin] -buffer_name eco_close_out_ -net_name eco_close_out_net_
  incr macro_buffers
}
puts "signoff eco: $macro_buffers SRAM pins buffered"

# far loads
# A gate's pin over its slew limit is far from its driver, since sign-off's vias add to every
# long wire. A buffer or inverter that drives it is sized up to the largest of its kind, and a
# driver already at that size gets a buffer at the centre of the far loads.
set drivers {}
foreach name [concat $over_slew $over_capacitance] {
  set pin [get_pins $name]
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isPad] || [[$inst getMaster] isBlock]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    dict lappend drivers [get_full_name $driver] $pin
  }
}
set far_buffers 0
set sized 0
dict for {driver loads} $drivers {
  set inst [sta::sta_to_db_inst [[get_pins $driver] instance]]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    continue
  }
  if {[regexp {^(sg13g2_(buf|inv))_(\d+)$} $master -> family kind strength] && $strength < 16} {
    puts "signoff eco: $driver drives [llength $loads] pins over their limit, [$inst getName] $master to ${family}_16"
    replace_cell [$inst getName] ${family}_16
    incr sized
    continue
  }
  set sum_x 0
  set sum_y 0
  set load_pins {}
  foreach load [lsort -unique $loads] {
    lassign [pin_xy $load] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend load_pins $load
  }
  set count [llength $load_pins]
  puts "signoff eco: $driver ($master) drives $count pins over their limit, a buffer at their centre"
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load_pins \
    -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
    -buffer_name eco_close_far_ -net_name eco_close_far_net_
  incr far_buffers
}
puts "signoff eco: $sized drivers sized up, $far_buffers far-load buffers"

# clock slew
# Sign-off holds every register clock pin to 150 ps at the typical corner. A register pin over
# 140 ps that hangs on a long net beside clock buffers is moved to the nearest of those buffers'
# outputs that has room under the fanout limit of 8. A twin of the driver served as well, but it
# loaded the sample clock branch and moved the latest port register in shift mode 0.043 ns later.
# A driver with no such neighbour is sized up. Where the driver is already an sg13g2_buf_16, the
# register gets an sg13g2_buf_2 of its own beside its clock pin, so that the long net ends at
# the buffer's input (u_tx_fifo.g_sync[0].u_wr_gray.q at 190.5 ps on an inner net of the host
# clock tree, whose leaf buffers were all full, in run 12), unless its setup or hold then drop
# below their margins.
set clock_sized 0
set clock_moved 0
set clock_buffered 0
foreach entry [clock_slews] {
  lassign $entry slew name
  if {$slew <= 0.140} {
    break
  }
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set net [$iterm getNet]
  set nearest ""
  foreach load [$net getITerms] {
    set inst [$load getInst]
    set output [$inst findITerm X]
    if {![$load isInputSignal] || ![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]] || $output eq "NULL" ||
        [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] > 8} {
      continue
    }
    lassign [$load getAvgXY] ok x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $inst]
    }
  }
  if {$nearest ne ""} {
    lassign $nearest distance inst
    set leaf [[$inst findITerm X] getNet]
    $iterm disconnect
    $iterm connect $leaf
    puts [format "signoff eco: %s at %.1f ps moved from %s to %s, %.1f um away" $name [expr {$slew * 1000}] \
      [$net getName] [$leaf getName] [expr {$distance / double($dbu)}]]
    incr clock_moved
    continue
  }
  set driver [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] 0]
  set inst [sta::sta_to_db_inst [$driver instance]]
  set master [[$inst getMaster] getName]
  if {[regexp {^(sg13g2_buf)_(\d+)$} $master -> family strength] && $strength < 16} {
    puts [format "signoff eco: %s at %.1f ps, %s %s to %s_16" $name [expr {$slew * 1000}] [$inst getName] $master $family]
    replace_cell [$inst getName] ${family}_16
    incr clock_sized
    continue
  }
  set pin [get_pins $name]
  set register [$pin instance]
  lassign [register_slacks $register] setup launch hold
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -location [pin_xy $pin] \
    -buffer_name eco_close_slew_ -net_name eco_close_slew_net_
  set slew_net [get_nets -of_objects $pin]
  [sta::sta_to_db_net $slew_net] setSigType CLOCK
  set buffer [get_full_name [[lindex [get_pins -of_objects $slew_net -filter "direction == output"] 0] instance]]
  lassign [register_slacks $register] new_setup new_launch new_hold
  if {min($new_setup, $new_launch) < min(min($setup, $launch), $::env(SETUP_SLACK_MARGIN)) || $new_hold < min($hold, 0.05)} {
    remove_buffers [get_cells $buffer]
    puts [format "signoff eco: %s at %.1f ps, a buffer of its own leaves setup %.3f ns, launch %.3f ns and hold %.3f ns" \
      $name [expr {$slew * 1000}] $new_setup $new_launch $new_hold]
    continue
  }
  puts [format "signoff eco: %s at %.1f ps on %s, clocked through %s; setup %.3f to %.3f ns, launch %.3f to %.3f ns, hold %.3f to %.3f ns" \
    $name [expr {$slew * 1000}] [$net getName] $buffer $setup $new_setup $launch $new_launch $hold $new_hold]
  incr clock_buffered
}
puts "signoff eco: $clock_moved register clock pins moved, $clock_sized clock buffers sized up, $clock_buffered registers given a clock buffer"

# early registers on inner nets of the tree
# The tree builder hangs a few registers on an inner net of core_clk's tree, beside the buffers
# of the next level, so that they are clocked a level or more before every register on a leaf
# net. On release run 9's chip the four on inner nets of the north branch (u_tx_fifo.wr_bin[0],
# u_est.ref_wdata[15], u_est.a_tap_operation[1], u_wheel.rsp_valid[2]) were among its earliest
# sinks and set its skew (0.545 ns against release 1.1's 0.511 ns) and physical skew (0.361 ns).
# In func mode, where the skew limit applies, each register on an inner net that is clocked
# before every register on a leaf net is moved to the nearest buffer on its net whose output
# has room under the fanout limit of 8, as for clock slew, where the paths that it launches keep
# the stage's setup margin; the hold step below follows. On that chip after this stage's first
# pass, seven registers moved, each 0.04 to 0.06 ns later at the fast corner, the earliest
# register then at 1.016 ns instead of 0.988 ns (u_queue.select[0], whose leaf buffers are
# full); setup and hold did not change.
proc inner_clock_net {net} {
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set early_moved 0
if {$::mode eq "func"} {
  set leaf_earliest 1e9
  set inner_sinks {}
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set arrival [get_property $pin arrival_min_rise]
    if {[inner_clock_net [$iterm getNet]]} {
      lappend inner_sinks [list $arrival [get_full_name $pin]]
    } elseif {$arrival < $leaf_earliest} {
      set leaf_earliest $arrival
    }
  }
  foreach entry [lsort -real -index 0 $inner_sinks] {
    lassign $entry arrival name
    if {$arrival >= $leaf_earliest} {
      break
    }
    set pin [get_pins $name]
    set inst [$pin instance]
    lassign [register_slacks $inst] setup launch hold
    if {$launch < $::env(SETUP_SLACK_MARGIN) + 0.15} {
      puts [format "signoff eco: %s clocked at %.3f ns, launch %.3f ns leaves no room to move it" $name $arrival $launch]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set net [$iterm getNet]
    set nearest ""
    foreach load [$net getITerms] {
      set buffer [$load getInst]
      set output [$buffer findITerm X]
      if {![$load isInputSignal] || ![regexp {^sg13g2_buf_\d+$} [[$buffer getMaster] getName]] ||
          $output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] > 8} {
        continue
      }
      lassign [$load getAvgXY] ok x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $buffer]
      }
    }
    if {$nearest eq ""} {
      # Where every buffer on the net is full, the register gets an sg13g2_buf_1 of its own
      # ahead of its clock pin, which stands for the missing leaf level (u_queue.select[0] in
      # release run 10, the chip's earliest sink at 2.273 ns against 2.327 ns for the next).
      insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin -location [pin_xy $pin] \
        -buffer_name eco_close_early_ -net_name eco_close_early_net_
      set early_net [get_nets -of_objects $pin]
      [sta::sta_to_db_net $early_net] setSigType CLOCK
      set buffer [get_full_name [[lindex [get_pins -of_objects $early_net -filter "direction == output"] 0] instance]]
      lassign [register_slacks $inst] new_setup new_launch new_hold
      if {$new_launch < $::env(SETUP_SLACK_MARGIN) || $new_hold < 0.05} {
        remove_buffers [get_cells $buffer]
        puts [format "signoff eco: %s clocked at %.3f ns, no buffer on %s has room, and a buffer of its own leaves launch %.3f ns and hold %.3f ns" \
          $name $arrival [$net getName] $new_launch $new_hold]
        continue
      }
      puts [format "signoff eco: %s clocked at %.3f ns (earliest leaf register %.3f ns), no buffer on %s has room, clocked through %s, now %.3f ns; launch %.3f to %.3f ns, hold %.3f to %.3f ns" \
        $name $arrival $leaf_earliest [$net getName] $buffer [get_property $pin arrival_min_rise] \
        $launch $new_launch $hold $new_hold]
      incr early_moved
      continue
    }
    lassign $nearest distance buffer
    set leaf [[$buffer findITerm X] getNet]
    $iterm disconnect
    $iterm connect $leaf
    lassign [register_slacks $inst] new_setup new_launch new_hold
    if {$new_launch < $::env(SETUP_SLACK_MARGIN)} {
      $iterm disconnect
      $iterm connect $net
      puts [format "signoff eco: %s clocked at %.3f ns, launch %.3f ns on %s, left on %s" $name $arrival \
        $new_launch [$leaf getName] [$net getName]]
      continue
    }
    puts [format "signoff eco: %s clocked at %.3f ns (earliest leaf register %.3f ns) moved from %s to %s, %.1f um away, now %.3f ns; launch %.3f to %.3f ns, hold %.3f to %.3f ns" \
      $name $arrival $leaf_earliest [$net getName] [$leaf getName] [expr {$distance / double($dbu)}] \
      [get_property $pin arrival_min_rise] $launch $new_launch $hold $new_hold]
    incr early_moved
  }
}
puts "signoff eco: $early_moved early registers moved to a leaf or given a buffer"

figures "after macro pins, far loads and clock"

# hold on the same parasitics
# The resizer's hold repair estimates the wires of the paths that it looks at, and on a shift
# mode pad path it then saw the miss go without any edit. A register or SRAM input short of
# the hold margin gets a delay cell beside it instead, where its setup slack leaves room for
# one. The margin is 0.07 ns, 10 ps over the chip's hold at release 1.1; an SRAM input was the
# chip's worst hold in release run 5 (u_sbuf_l2 A_REN at +0.047 ns, fast corner, both modes),
# which a margin of 0.03 ns and a filter on macro pins had left.
set hold_pins {}
foreach corner {slow typ fast} {
  foreach path_end [find_timing_paths -path_delay min -scenes [sta::find_scene $corner] -slack_max 0.07 \
                      -group_path_count 100 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    dict set hold_pins [get_full_name $pin] [sta::time_sta_ui [$path_end slack]]
  }
}
set delay_cells 0
dict for {name slack} $hold_pins {
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  if {$setup < 1.0} {
    puts "signoff eco: $name short of hold by $slack ns, but only $setup ns of setup, left as it is"
    continue
  }
  puts "signoff eco: $name at $slack ns of hold, a delay cell beside it"
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -location [pin_xy $pin] \
    -buffer_name eco_close_hold_ -net_name eco_close_hold_net_
  incr delay_cells
}
puts "signoff eco: $delay_cells delay cells for hold"
figures "after setup and hold"

# lane antenna diodes
# Each gate newly driven by a lane output gets a diode beside it, as in the chip's route.
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "corr_lane"} {
        set diode [odb::dbInst_create $block $diode_master eco_close_diode_$diodes]
        [$diode findITerm A] connect $net
        $diode setLocation {*}[$inst getLocation]
        $diode setPlacementStatus PLACED
        incr diodes
      }
    }
  }
}
puts "signoff eco: $diodes lane antenna diodes"

# legalize new and resized cells only
set locked {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed_cells
  }
}
puts "signoff eco: $changed_cells cells new or resized"
log_cmd detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach net $pad_nets {
  $net setDoNotTouch 0
}

# pins apart from their driver
# The parasitics step lists each pin that the extraction of the input joins to no resistor path
# from its net's driver, although the layout connects it (release run 13: _46028_/B on _18509_,
# a Metal2 path that ends on another without a junction; LVS passed, sign-off's parasitics check
# failed). Routing the net again alone gave the same paths, so the pin is swapped with an
# equivalent input of its cell (the first other pin of its group: A to D of a NAND, NOR, AND,
# OR, XOR or XNOR, or A1 and A2, B1 and B2 of an AND-OR or OR-AND cell), which keeps the logic
# and changes the pins of both nets, so that both are routed again below. A pin without an
# equivalent stops the pass. The next pass's extraction lists any pin still apart.
proc equivalent_pins {master pin} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  set name [$master getName]
  if {[regexp {^sg13g2_(nand|nor|and|or|xor|xnor)[0-9]_} $name] && [regexp {^[A-D]$} $pin]} {
    return [lsearch -all -inline -regexp [lsort $pins] {^[A-D]$}]
  }
  if {[regexp {^sg13g2_[ao][0-9]+[a-z]*_} $name] && [regexp {^([A-Z])[0-9]$} $pin -> letter]} {
    return [lsearch -all -inline -regexp [lsort $pins] "^${letter}\[0-9\]\$"]
  }
  return {}
}
set split_file [open $::env(ECO_PARASITICS)_split_pins.txt]
set split_lines [split [string trim [read $split_file]] "\n"]
close $split_file
foreach line $split_lines {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    error "signoff eco: unparsed line in the split pin list: $line"
  }
  lassign $line net_name inst_name pin
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "signoff eco: split pin $inst_name/$pin: no such instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
    error "signoff eco: split pin $inst_name/$pin is not on $net_name"
  }
  set partner ""
  foreach other [equivalent_pins [$inst getMaster] $pin] {
    set other_iterm [$inst findITerm $other]
    if {$other ne $pin && [$other_iterm getNet] ne "NULL" && [$other_iterm getNet] ne [$iterm getNet]} {
      set partner $other
      break
    }
  }
  if {$partner eq ""} {
    error "signoff eco: split pin $inst_name/$pin ([[$inst getMaster] getName]) has no equivalent input"
  }
  set other_iterm [$inst findITerm $partner]
  set other_net [$other_iterm getNet]
  set net [$iterm getNet]
  $iterm disconnect
  $other_iterm disconnect
  $iterm connect $other_net
  $other_iterm connect $net
  puts "signoff eco: $inst_name/$pin apart from the driver of $net_name, swapped with $partner\
    ([$other_net getName])"
}

# changed nets
# A net is routed again when its pins changed or a cell on it moved or changed its size, and
# every other wire is kept.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL" && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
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
puts "signoff eco: $destroyed wires destroyed, $unrouted nets without a wire"

# A pass that only moves register clock pins changes no cell but leaves their nets without wires.
if {$changed_cells > 0 || $destroyed > 0} {
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(ECO_OUTPUT).rpt

  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_$::env(ECO_OUTPUT).log
  log_cmd detailed_route {*}$route_args

  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    log_cmd detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_antennas.log
  if {![design_is_routed]} {
    error "signoff eco: the design has unrouted nets"
  }
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $stem.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/5_route.sdc
file copy -force $::env(ECO_SDC) $stem.sdc
