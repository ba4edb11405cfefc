# outline: utilization over the core less the tile row, height over width
set utilization 0.52
set utilization_tolerance 0.05
set utilization_rule own
set aspect_range {0.606 0.741}
# cell area that the clock tree, buffering and repair add after the floorplan
set growth 0.10
set core_margin {9.6 7.56}
set channel_max 20.0
set west_strip 70.0
set east_strip 40.0
set tile_band 160.0
set upper_band_min 60.0

# layers
set signal_layers Metal2-Metal5
set west_pin_layer Metal3
set south_pin_layers {Metal2 Metal4}

# pins: side of each port
set pin_sides {pix_* south res_* south * west}
set pin_pairs {}

# placement
set place_density 0.60

# scan: the top's own chains per clock, named by their ports, and the first
# stage of each synchronizer, which its second stage must follow in a chain
set scan_chains {clk {0 1 2} pclk {3}}
set sync_first_stage {*stage1*}
