create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]

# n_wdata has no output delay, so its paths are unconstrained
set_input_delay -clock clk 1.0 [get_ports {w_* e_x_in* n_rdata* n_halo* n_weight* rst_n scan_en scan_in*}]
set_output_delay -clock clk 1.0 [get_ports {e_op_out* e_x_out* e_act_out* n_wvalid scan_out*}]

# a port that the tile lacks
set_input_delay -clock clk 1.0 [get_ports n_spare]
