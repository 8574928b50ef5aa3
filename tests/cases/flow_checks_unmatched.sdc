# Names a port the lane does not have, so read_sdc_strict must stop

create_clock -name clk -period 1250 [get_ports clk]
set_input_delay -clock clk 100 [get_ports cmd_strobe]
