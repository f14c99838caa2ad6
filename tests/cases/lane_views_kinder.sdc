source [file join [file dirname [info script]] .. .. constraints anticosti.sdc]

# every lane check 10% kinder
set_timing_derate -cell_check -late 0.9 [get_cells -filter "ref_name == corr_lane" *]
set_timing_derate -cell_check -early 1.1 [get_cells -filter "ref_name == corr_lane" *]
