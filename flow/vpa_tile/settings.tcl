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

# clock tree: leaves within the fanout limit, and the spread that the
# domain's clock budget gives the tile
set clock_fanout 8
set clock_skew 0.1

# repair after the tree, at the slow and fast corners
set hold_margin 0.05

# global routing capacity held back on each layer for pin access and the
# detailed router. Metal2 takes the cells' pin access and is cut hardest, but
# with no signal layer above Metal4 it still carries half the vertical
# wiring: at 0.65 the global route left 11 tracks of overflow.
set layer_adjustments {Metal2 0.5 Metal3 0.15 Metal4 0.15}
set antenna_margin 20

# cells that fill the rows; decap cells break the Metal1 spacing rule
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
