# outline: standard-cell area over core area, height over width
set utilization 0.58
set utilization_tolerance 0.05
set aspect 2.15
set aspect_range {2.0 2.2}
# cell area that the clock tree, buffering and repair add after the floorplan
set growth 0.14
set core_margin {4.8 3.78}

# layers
set signal_layers Metal2-Metal4
set west_east_pin_layer Metal3
set north_pin_layer Metal2

# pins: side of each port, and west pins with the east pin at the same height
set pin_sides {w_* west e_* east n_* north clk north rst_n north scan_* north}
set pin_pairs {w_op_in e_op_out w_x_in e_x_out w_x_out e_x_in w_act_in e_act_out}

# placement
set place_density 0.62

# scan: the chains of each clock, by the index of their ports
set scan_chains {clk {0 1}}
