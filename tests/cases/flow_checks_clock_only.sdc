# Clock without port delays, so check_constrained must stop

create_clock -name clk -period 1250 [get_ports clk]
