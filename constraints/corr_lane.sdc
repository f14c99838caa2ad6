# sign-off names the mode; the flow times the functional period with both test inputs free,
# so that shift paths into the scan inputs get hold repair as well
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clock
if {$mode eq "shift"} {
  set period 40.0
  set setup_uncertainty 1.2
} else {
  set period 7.299
  set setup_uncertainty 0.219
}

# until the tree exists, 0.4 ns more setup uncertainty stands for its skew and variation
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set setup_uncertainty [expr {$setup_uncertainty + 0.4}]
}

create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# test mode and scan enable are static within each sign-off mode
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# The timing views set their own slews and loads and leave the drivers and port budgets out,
# since write_timing_model would add a clock driver to every arc.
set views [expr {[info exists ::lane_views] && $::lane_views}]

# loads and drivers
# The lane is placed four times, mirrored, so each output is sized for its longest top-level
# wire. The spine's estimator, queue and sample wheel load the lane pins with up to 0.29 pF at
# the slow corner, the status bits with up to 0.05 pF.
if {!$views} {
  set_load 0.3 [get_ports {est_* smp_req_*}]
  set_load 0.06 [get_ports stat_*]
  set_load 0.01 [get_ports {cfg_ready scan_out}]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port budgets, which the views leave out
if {!$views} {
  # The top's registers sit at the spine up to about 1 mm from the lane pins, so the outside gets
  # about a third of the period each way. Outputs leave lane registers directly, and inputs enter
  # them directly apart from the sample take strobes, which pass a dozen gates inside the lane.
  source /opt/signoff/sdc.tcl
  set outside [at_mean_arrival core_clk]
  set input_max 2.5
  set input_min 0.2
  set output_max 2.5
  set output_min 0.0

  proc lane_inputs {ports} {
    upvar outside outside input_max input_max input_min input_min
    set_input_delay {*}$outside -max $input_max $ports
    set_input_delay {*}$outside -min $input_min $ports
  }

  proc lane_outputs {ports} {
    upvar outside outside output_max output_max output_min output_min
    set_output_delay {*}$outside -max $output_max $ports
    set_output_delay {*}$outside -min $output_min $ports
  }

  # reset and test
  lane_inputs [get_ports {rst_n test_mode}]

  # scan
  lane_inputs [get_ports {scan_en scan_in}]
  lane_outputs [get_ports scan_out]

  # sample requests and responses
  lane_outputs [get_ports smp_req_*]
  lane_inputs [get_ports {smp_take_* smp_rsp_*}]

  # configuration writes
  lane_inputs [get_ports {cfg_valid cfg_chan* cfg_kind* cfg_data* cfg_floor*}]
  lane_outputs [get_ports cfg_ready]

  # estimator events and history reads
  lane_outputs [get_ports {est_evt_valid est_evt_chan* est_evt_epoch* est_evt_flags* est_evt_pi* est_evt_pq*}]
  lane_inputs [get_ports est_evt_ready]
  lane_inputs [get_ports {est_rd_valid est_rd_addr*}]
  lane_outputs [get_ports {est_rd_ready est_rd_data_valid est_rd_data*}]

  # epoch timer
  lane_inputs [get_ports blk_*]

  # status
  lane_outputs [get_ports stat_*]
}
