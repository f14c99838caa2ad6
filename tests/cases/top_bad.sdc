source $::env(PROJECT_ROOT)/constraints/anticosti.sdc

# time_mark and epoch_strobe lose their bounds
unset_path_exceptions -setup -from [get_ports time_mark]
unset_path_exceptions -hold -from [get_ports time_mark]
unset_path_exceptions -setup -to [get_ports epoch_strobe]
unset_path_exceptions -hold -to [get_ports epoch_strobe]
