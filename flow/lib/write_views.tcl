source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(VIEW_ODB)]

# The views are read from the level's own SDC without the drivers and port budgets, since the
# arcs and checks below are taken from the lane's own pins.
set ::lane_views 1

# A routed database is timed on its own tree and extracted wires, so that every arc carries
# the clock insertion delay that the parent must balance.
set corner $::env(CORNERS)
if {[info exists ::env(VIEW_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]

  # The extraction is nominal, and sign-off times the slow corner with 1.12 times its
  # capacitance and the fast corner with 0.88 times, so each view is written from a copy
  # with its corner's scale, which is sign-off's parasitics of that corner.
  set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  set spef_file [open [file join $::env(RESULTS_DIR) $::env(VIEW_SPEF)]]
  set text [read $spef_file]
  close $spef_file
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] != 1} {
    error "views: $::env(VIEW_SPEF) has no C_UNIT of 1 PF"
  }
  file mkdir $::env(VIEWS_DIR)
  set scaled_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
  set spef_file [open $scaled_spef w]
  puts -nonewline $spef_file $text
  close $spef_file
  read_spef $scaled_spef
  file delete $scaled_spef
} else {
  read_sdc $::env(LEVEL_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# A chip's views are plain models. A lane's are tables measured below.
if {![info exists ::env(VIEW_TABLES)]} {
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  file mkdir $::env(VIEWS_DIR)
  write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
    $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
} else {
  # table axes
  # The parent brings its own clock slew to the clock pin and its own slew to every input, so
  # every table is indexed by them. The chip's lane pins see about 0.1 to 0.2 ns on the clock
  # and up to 2.5 ns on the inputs.
  set clock_slews {0.05 0.15 0.3 0.5}
  set input_slews {0.05 0.2 0.5 1.0 1.6 2.6}
  set clock_port [get_ports core_clk]
  set inputs [all_inputs -no_clocks]
  set period [get_property [get_clocks core_clk] period]
  set work_dir $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner
  file mkdir $work_dir

  # boundary of the checks
  # Data enters at the clock pin's edge, so that a check value is the time after that edge.
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set_input_delay 0 -clock core_clk $inputs
  set_input_delay 0 -clock core_clk -min $inputs

  # asynchronous set and reset pins
  set async_pins {}
  foreach name {RESET_B SET_B} {
    foreach pin [get_pins -quiet -hierarchical */$name] {
      if {[get_property $pin direction] eq "input"} {
        lappend async_pins $pin
      }
    }
  }
  set async_inputs [lmap port $inputs {
    if {![llength [find_timing_paths -from $port -to $async_pins -path_delay max]]} continue
    set port
  }]
  puts "views: [llength $async_pins] asynchronous pins, reached from [llength $async_inputs] inputs"

  # check values
  # The parent derates the lane's arcs but not a check value, which holds the lane's own data
  # path and capture clock, so the checks are taken with the level's derates in place. A
  # recovery or removal check is kept apart from setup and hold.
  proc slack_value {slack} {
    if {$slack eq "" || abs($slack) > 1e10} {
      return ""
    }
    return $slack
  }

  set checks [open $work_dir/checks.tsv w]
  set clock_index 0
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    set input_index 0
    foreach input_slew $input_slews {
      set_input_transition $input_slew $inputs

      set ::sta_recovery_removal_checks_enabled 0
      foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
          set setup [slack_value [get_property $port slack_max_$edge]]
          if {$setup ne ""} {
            puts $checks [join [list $name setup $edge $clock_index $input_index [expr {$period - $setup}]] \t]
          }
          set hold [slack_value [get_property $port slack_min_$edge]]
          if {$hold ne ""} {
            puts $checks [join [list $name hold $edge $clock_index $input_index [expr {-$hold}]] \t]
          }
        }
      }

      set ::sta_recovery_removal_checks_enabled 1
      foreach port $async_inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
          foreach {check delay} {recovery max removal min} {
            set path [find_timing_paths -${edge}_from $port -to $async_pins -path_delay $delay]
            if {![llength $path]} continue
            set slack [slack_value [sta::time_sta_ui [[lindex $path 0] slack]]]
            if {$slack eq ""} continue
            set value [expr {$check eq "recovery" ? $period - $slack : -$slack}]
            puts $checks [join [list $name $check $edge $clock_index $input_index $value] \t]
          }
        }
      }
      incr input_index
    }
    incr clock_index
  }
  close $checks

  # output arcs, measured on an extraction only
  # write_timing_model drives the arcs' loads without the lane's own wire to the pin and gives
  # that wire as the pin's capacitance, which the parent lumps at the driver, so that its arcs
  # come out slow for setup and kind for hold. OpenSTA times a set_load given after the
  # parasitics wrongly until they are read again, so each load is put into a copy of the
  # extraction at the output's pin node, which is read again, and the arcs are measured there. The parent applies its own uncertainty and derates to them.
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set loads {0.001 0.0234 0.039 0.0648 0.108 0.18 0.3}
  set arc_options {}
  if {[info exists ::env(VIEW_SPEF)]} {
    set outputs [all_outputs]
    set output_names [lmap port $outputs { get_full_name $port }]
    set_output_delay 0 -clock core_clk $outputs
    set_output_delay 0 -clock core_clk -min $outputs

    set loaded {}
    set output_net ""
    foreach line [split $text \n] {
      lappend loaded $line
      if {[string match {\*D_NET *} $line]} {
        set output_net ""
      } elseif {[regexp {^\*P (\S+) O} $line -> port] && [lsearch -exact $output_names $port] >= 0} {
        set output_net $port
      } elseif {$line eq "*CAP" && $output_net ne ""} {
        lappend loaded "0 $output_net @LOAD@"
      }
    }
    set loaded [join $loaded \n]

    set arcs [open $work_dir/arcs.tsv w]
    set load_index 0
    foreach load $loads {
      set spef_file [open $scaled_spef w]
      puts -nonewline $spef_file [string map [list @LOAD@ [expr {$load / $scale}]] $loaded]
      close $spef_file
      read_spef $scaled_spef
      file delete $scaled_spef
      set clock_index 0
      foreach clock_slew $clock_slews {
        set_input_transition $clock_slew $clock_port
        foreach port $outputs {
          set name [get_full_name $port]
          foreach edge {rise fall} {
            set late [slack_value [get_property $port slack_max_$edge]]
            set early [slack_value [get_property $port slack_min_$edge]]
            if {$late eq "" || $early eq ""} continue
            puts $arcs [join [list $name $edge $clock_index $load_index [expr {$period - $late}] $early \
              [get_property $port slew_max_$edge]] \t]
          }
        }
        incr clock_index
      }
      incr load_index
    }
    close $arcs
    set arc_options [list --arcs $work_dir/arcs.tsv]
  }

  # clock tree arcs and the view's frame
  set clock_index 0
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
      $work_dir/arcs_$clock_index.lib
    incr clock_index
  }

  # one view from the arcs and checks
  puts [exec python3 $::env(FLOW_LIB)/lane_view_tables.py --models $work_dir/arcs_ \
    {*}$arc_options --checks $work_dir/checks.tsv --clock-slews [join $clock_slews ,] \
    --input-slews [join $input_slews ,] --loads [join $loads ,] \
    --output $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib]
  puts "views: wrote $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib"
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
