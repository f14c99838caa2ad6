source [file join [file dirname [info script]] .. .. constraints anticosti.sdc]

# late source latency past the insertion limit, and early against late wider than the skew limit
set_clock_latency -source -early 3.0 [get_clocks core_clk]
set_clock_latency -source -late 3.7 [get_clocks core_clk]
