create_clock -name core_clk -period 7.299 [get_ports core_clk]
set_input_delay 2.5 -clock core_clk [get_ports {smp_take_* cfg_*}]
set_input_delay 2.5 -clock core_clk [get_ports smp_rsp_dat]
