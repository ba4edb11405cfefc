# outline: utilization over the core less the tile row, height over width
set utilization 0.52
set utilization_tolerance 0.05
set utilization_rule own
set aspect_range {0.606 0.741}
# cell area that scan, the clock tree, buffering and repair add after the
# floorplan: the routed top of run 14 had 633,360 um2 of standard cells for
# 481,299 um2 at synthesis, 31.6% more
set growth 0.32
# The outline was frozen with the RTL at 2747.04 x 1844.64 um. The seven-word
# result output then added about 10,000 um2, for which the growth would have
# made the core 15 um taller.
set frozen_die_height 1844.64
set core_margin {9.6 7.56}
set channel_max 20.0
set west_strip 70.0
set east_strip 40.0
# The tile band holds the band registers, the feeders and the lower banks'
# ports, about 350,000 um2 with their buffers. At 160 um the placer spread
# the rest over the stack row into the upper band.
set tile_band 230.0
# Every signal between the bands crosses the stack row beside the stacks, and
# most of them in the two gaps between the stacks. The stacks move by these
# offsets from the middle of their tile pairs, which widens the gaps at the
# cost of the row's ends, and the eastern gap most, since the weight banks and
# the result stream draw on it.
set stack_offsets {-45.0 -30.0 45.0}
set upper_band_min 60.0

# layers
set signal_layers Metal2-Metal5
set west_pin_layer Metal3
set south_pin_layers {Metal2 Metal4}

# pins: side of each port
set pin_sides {pix_* south res_* south * west}
set pin_pairs {}

# placement, with the depth of the bands in front of the SRAM pins that hold
# each bank's pin and read data registers
set place_density 0.60
set pin_band_depth 30.0

# mouths of the strips and gaps: depth into the band, reach past the blocks
# beside them, and the density of cells allowed there
set mouth_depth 40.0
set mouth_overlap 40.0
set mouth_density 20

# scan: the top's own chains per clock, named by their ports, and the first
# stage of each synchronizer, which its second stage must follow in a chain
set scan_chains {clk {0 1 2} pclk {3}}
set sync_first_stage {*stage1*}

# The kit's resistance of each cut in kilohms, ten times the platform's
# estimate values. Long nets on the top climb to Metal5 and back, and the tree
# balanced without them came out up to 0.3 ns uneven on extracted wires.
set via_resistances {Via1 0.02 Via2 0.02 Via3 0.02 Via4 0.02 TopVia1 0.004}

# clock tree: leaves within the fanout limit, and the spread that the
# domain's clock budget gives the top
set clock_fanout 8
set clock_skew 0.1
# Small buffers made branches whose delay grew up to 0.5 ns more than the
# rest of the tree on sign-off's extracted wires, so the tree leaves them out.
set clock_tree_extra {-buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_max_diameter 60}
# Leaves clocked more than the window before the latest sink take a buffer
# of about the step's delay at the placement's estimate. The tiles' latency
# from their clock pin is their slow view's. A buffer at every tile pin, as
# before, clocked the tiles 0.1 ns after the top's latest registers.
set balance_rounds 3
set balance_window 0.10
set balance_step 0.10
set balance_headroom 0.0
set balance_buffer sg13g2_buf_2
set tile_balance_buffer sg13g2_buf_8
set tile_latency 1.0
# buffers in front of an SRAM's clock pin, at most this many, with about this
# delay each at the slow corner
set sram_clock_buffer sg13g2_buf_2
set sram_clock_stages 8
set sram_clock_step 0.15

# Repair after the tree, at the slow and fast corners. The SRAM inputs hold for
# up to 1.4 ns and take the larger margin.
set hold_margin 0.1

# Global routing capacity held back on each layer. Metal2 is cut hardest only
# where the bands hold cells (band_adjustment on top of the layer's own), so that
# the stack row, the strips and the mouths keep their vertical tracks.
set layer_adjustments {Metal2 0.1 Metal3 0.15 Metal4 0.15 Metal5 0.15}
set band_adjustment 0.4
set antenna_margin 20
# Sign-off takes the slow corner with the extraction rules' capacitance times
# 1.12, and the routes through the gaps come out longer than their global
# routes. At 15% two such nets still ended 2% and 9% over their limits.
set design_margins {-cap_margin 30 -slew_margin 30}
# For the same reason setup is repaired on the global routes with slack in
# hand. Long wires with weak drivers read up to 0.55 ns worse at sign-off than
# on the flow's nominal wires, and at a margin of 0.3 ns one still missed. On
# the 52% outline the load engine's data to the farthest bank din registers,
# chains of single-strength buffers on wires of 60 to 90 fF, read 0.74 ns worse
# at sign-off than on the global routes (+0.854 there, +0.111 at sign-off).
set setup_margins {-setup_margin 0.9}

# cells that fill the rows; decap cells break the Metal1 spacing rule
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
