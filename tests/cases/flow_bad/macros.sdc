create_clock -name clk -period 7.5 [get_ports clk]
set_output_delay -clock clk 1.0 [get_ports q]
