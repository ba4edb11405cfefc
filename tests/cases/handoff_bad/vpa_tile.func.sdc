create_clock -name clk -period 7.5 [get_ports {clk}]
set_clock_uncertainty -setup 0.225 clk
set_clock_uncertainty -hold 0.05 clk
set_propagated_clock [get_clocks {clk}]
set_case_analysis 0 [get_ports {scan_en}]
set_input_delay 3.3 -clock [get_clocks {clk}] -max [get_ports {w_op_in[*] w_x_in[*] w_act_in[*] e_x_in[*]}]
set_input_delay 0.0 -clock [get_clocks {clk}] -min [get_ports {w_op_in[*] w_x_in[*] w_act_in[*] e_x_in[*]}]
