create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

set_input_delay -clock clk 0.0 [get_ports {d_in rst_n}]
set_output_delay -clock clk 0.0 [get_ports q_out]

# far below what any clock pin of the kit reaches
set_max_transition 0.01 -clock_path [get_clocks clk]
