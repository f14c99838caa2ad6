# Sign-off names the mode. The flow times the functional clocks with scan_en left free, so
# that the shift paths get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# static test inputs
if {$mode eq "shift"} {
  # in shift mode the clock muxes select core_clk, the clock gates are on and the reset synchronizers bypassed
  set_case_analysis 1 [get_ports test_mode]
  # in shift mode every scan flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
} else {
  # outside shift mode the clock muxes select the pad clocks
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
  # in functional mode every scan flop takes its functional input
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "flow"} {
  # the flow leaves scan_en free and only bounds it, since it is static within each sign-off mode
  set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# core_clk
if {$mode eq "shift"} {
  create_clock -name core_clk -period 40.0 [get_ports core_clk]
  set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
} else {
  create_clock -name core_clk -period 7.299 [get_ports core_clk]
  # 0.4 ns more before the tree stands for the skew and variation still to come
  set_clock_uncertainty -setup [expr {$tree_built ? 0.219 : 0.619}] [get_clocks core_clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# sample_clk and host_clk
if {$mode ne "shift"} {
  create_clock -name sample_clk -period 61.09 [get_ports sample_clk]
  set_clock_uncertainty -setup 1.833 [get_clocks sample_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks sample_clk]

  create_clock -name host_clk -period 40.0 [get_ports host_clk]
  set_clock_uncertainty -setup 1.2 [get_clocks host_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks host_clk]
}

# The muxes already pass only the pad clocks by case analysis, but check_setup and the tree
# builder would still count core_clk at the sample and host registers, so its arcs are cut.
if {$mode ne "shift"} {
  set_disable_timing -from A1 -to X [get_cells {u_sample_clock_mux.u_cell u_host_clock_mux.u_cell}]
}

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad [all_inputs]
set_load 10.0 [all_outputs]

# Every pad port's budget counts from the clock edge at its clock pin, as the specification
# states the pin timing, so the delays name the clock alone and the tree's arrival at the port
# registers is part of each path.

# sample port, on core_clk in shift mode
set sample_inputs [get_ports {sample_l1_i[*] sample_l1_q[*] sample_l2_i[*] sample_l2_q[*]}]
if {$mode eq "shift"} {
  set sample_edge [list -clock core_clk]
} else {
  set sample_edge [list -clock sample_clk]
}
set_input_delay {*}$sample_edge -max 27.0 $sample_inputs
set_input_delay {*}$sample_edge -min 2.0 $sample_inputs

# host link, on core_clk in shift mode
set host_inputs [get_ports {host_rx_frame host_rx_data[*]}]
set host_outputs [get_ports {host_tx_frame host_tx_data[*]}]
if {$mode eq "shift"} {
  set host_edge [list -clock core_clk]
} else {
  set host_edge [list -clock host_clk]
}
set_input_delay {*}$host_edge -max 16.0 $host_inputs
set_input_delay {*}$host_edge -min 2.0 $host_inputs
set_output_delay {*}$host_edge -max 20.0 $host_outputs
set_output_delay {*}$host_edge -min 0.0 $host_outputs

# scan chains, with the host link's budgets
if {$mode eq "shift"} {
  set scan_edge [list -clock core_clk]
  set_input_delay {*}$scan_edge -max 16.0 [get_ports {scan_in[*]}]
  set_input_delay {*}$scan_edge -min 2.0 [get_ports {scan_in[*]}]
  set_output_delay {*}$scan_edge -max 20.0 [get_ports {scan_out[*]}]
  set_output_delay {*}$scan_edge -min 0.0 [get_ports {scan_out[*]}]
} else {
  # outside shift mode the chains carry no data, so their pins are only bounded like the board's
  set_max_delay 20.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_max_delay 20.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

# asynchronous pins
# time_mark enters a two-flop synchronizer on sample_clk, and its stamp needs it well within a sample period
set_max_delay 10.0 -ignore_clock_latency -from [get_ports time_mark]
set_false_path -hold -from [get_ports time_mark]
# rst_n asserts without a clock, and each domain releases it through its own synchronizer
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# epoch_strobe comes from a core_clk register and has no timing relation to any other pin
set_max_delay 20.0 -ignore_clock_latency -to [get_ports epoch_strobe]
set_false_path -hold -to [get_ports epoch_strobe]

# clock domain crossings
if {$mode ne "shift"} {
  # the sample word is held for 8 sample clocks behind a toggle, and the time-mark stamp sits behind a toggle of its own
  set_max_delay 7.299 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]
  # the core-ready flag enters a two-flop synchronizer on sample_clk
  set_max_delay 7.299 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sample_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sample_clk]
  # the receive FIFO's Gray write pointer enters a synchronizer, and its words stay still until the pointer passes them
  set_max_delay 7.299 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
  # the transmit FIFO's write pointer, the receive FIFO's read pointer (both Gray) and the core-ready flag enter
  # synchronizers on host_clk, and the transmit words stay still until the pointer passes them
  set_max_delay 7.299 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
}
if {$mode eq "flow"} {
  # Scan data passes between the domains only in shift mode, where all of them run on core_clk,
  # so the flow, which times the functional clocks with scan_en free, leaves those hops untimed
  # for setup instead of repairing them against the 7.299 ns crossing bounds.
  # The scan flops replace the plain ones after the floorplan, so before that there is no hop.
  set scan_data [get_pins -quiet */SCD]
  if {[llength $scan_data]} {
    set_false_path -setup -from [get_clocks core_clk] -through $scan_data -to [get_clocks {sample_clk host_clk}]
    set_false_path -setup -from [get_clocks {sample_clk host_clk}] -through $scan_data -to [get_clocks core_clk]
  }
}
