source [file join [file dirname [info script]] .. .. constraints corr_lane.sdc]

# the lane clocked fifty times too fast draws fifty times the current
create_clock -name core_clk -period 0.146 [get_ports core_clk]
