source [file join [file dirname [info script]] .. .. constraints anticosti.sdc]

# uncertainty beyond the period on both checks
set_clock_uncertainty -setup 8.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]
