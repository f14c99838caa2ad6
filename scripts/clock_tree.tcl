source [file join [file dirname [info script]] read_flat.tcl]

set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set failures {}

# sinks of core_clk at both levels
set sinks [all_registers -clock core_clk -clock_pins -edge_triggered]
set srams 0
foreach pin $sinks {
  if {[string match RM_IHPSG13_* [[[$pin instance] cell] name]]} {
    incr srams
  }
}
if {$srams != 11 || [llength $sinks] < 1000} {
  error "core_clk reaches [llength $sinks] sinks, $srams of them SRAMs, where the chip has 11"
}

proc lane_of {name} {
  if {[regexp {^(u_lane[0-9]+)/} $name -> lane]} {
    return $lane
  }
  return top
}

# insertion delay and skew, with the sign-off derates
# Only the functional mode is judged, because in shift mode the sample and host domains join
# core_clk through the clock muxes at 25 MHz, where the limits do not apply.
if {$mode eq "func"} {
  set latest 0.0
  set earliest 1e9
  set over {}
  foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    if {$early < $earliest} {
      set earliest $early
      set earliest_pin [get_full_name $pin]
    }
    if {$late > 3.5} {
      lappend over [get_full_name $pin]
    }
  }
  # Every sink shares the path from the pad to the trunk's end, and the derates cannot differ
  # along a shared path, so its early-late spread is credited back (common path pessimism
  # removal). The shared path ends at the last pin before the tree first fans out.
  set common [get_ports core_clk]
  set net [get_nets core_clk]
  set entry ""
  while 1 {
    set loads {}
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load direction] eq "input"} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} break
    if {$entry eq ""} {
      set entry [lindex $loads 0]
    }
    set outputs {}
    foreach out [get_pins -quiet -of_objects [[lindex $loads 0] instance]] {
      if {[get_property $out direction] eq "output"} {
        lappend outputs $out
      }
    }
    if {[llength $outputs] != 1} break
    set common [lindex $outputs 0]
    set net [get_nets -of_objects $common]
  }
  if {[get_full_name $common] eq "core_clk"} {
    set credit 0.0
  } else {
    # a source latency's own spread lies outside the chip and earns no credit
    set credit [expr {[get_property $common arrival_max_rise] - [get_property $common arrival_min_rise] -
      ([get_property $entry arrival_max_rise] - [get_property $entry arrival_min_rise])}]
  }
  set skew [expr {$latest - $earliest - $credit}]
  puts [format "clock_tree %s %s insertion_ns %.3f at %s" $mode $corner $latest $latest_pin]
  puts [format "clock_tree %s %s earliest_ns %.3f at %s" $mode $corner $earliest $earliest_pin]
  puts [format "clock_tree %s %s common_path_credit_ns %.3f to %s" $mode $corner $credit [get_full_name $common]]
  puts [format "clock_tree %s %s skew_ns %.3f over %d sinks" $mode $corner $skew [llength $sinks]]
  if {[llength $over] > 0} {
    lappend failures "[llength $over] sinks over 3.5 ns of insertion delay, such as [lindex $over 0]"
  }
  if {$skew > 0.6} {
    lappend failures [format "skew %.3f ns over 0.6 ns" $skew]
  }

  # physical skew without derates, inside each lane and at the top
  # Each lane enters the top's figure at the mean arrival over its own sinks, so that the top's
  # figure shows how well the top balances its own sinks against the lanes.
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set arrivals {}
  foreach pin $sinks {
    dict lappend arrivals [lane_of [get_full_name $pin]] [get_property $pin arrival_max_rise]
  }
  set top_arrivals [dict get $arrivals top]
  set every [lsort -real [concat {*}[dict values $arrivals]]]
  puts [format "clock_tree %s %s physical_skew_ns %.3f over every sink (budget 0.35)" $mode $corner \
    [expr {[lindex $every end] - [lindex $every 0]}]]
  foreach lane [lsort [dict keys $arrivals]] {
    if {$lane eq "top"} continue
    set times [lsort -real [dict get $arrivals $lane]]
    lappend top_arrivals [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock_tree %s %s lane_skew_ns %.3f in %s (budget 0.15)" $mode $corner \
      [expr {[lindex $times end] - [lindex $times 0]}] $lane]
  }
  set top_arrivals [lsort -real $top_arrivals]
  puts [format "clock_tree %s %s top_skew_ns %.3f with each lane at its mean" $mode $corner \
      [expr {[lindex $top_arrivals end] - [lindex $top_arrivals 0]}]]
}

# slew at every pin of the tree, traced back from the sinks
set tree [dict create]
set queue $sinks
while {[llength $queue] > 0} {
  set pin [lindex $queue end]
  set queue [lreplace $queue end end]
  set name [get_full_name $pin]
  if {[dict exists $tree $name]} continue
  dict set tree $name $pin
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set from [[$edges next] from_pin]
      if {[sta::is_clock $from]} {
        lappend queue $from
      }
    }
    $edges finish
  }
}
set slew_limit $::env(CLOCK_SLEW_LIMIT)
set worst_slew 0.0
set slow_pins {}
dict for {name pin} $tree {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $name
  }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    lappend slow_pins $name
  }
}
puts [format "clock_tree %s %s slew_ns %.3f at %s over %d tree pins (limit %s)" $mode $corner \
  $worst_slew $worst_slew_pin [dict size $tree] [expr {$slew_limit eq "" ? "none in the SDC" : $slew_limit}]]
if {[llength $slow_pins] > 0} {
  lappend failures "[llength $slow_pins] clock tree pins over $slew_limit ns of slew, such as [lindex $slow_pins 0]"
}

foreach failure $failures {
  puts "clock_tree $mode $corner FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "clock_tree $mode $corner PASS"
