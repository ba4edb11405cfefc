include = "signoff/vpa_tile.limits.toml"
# release 1.2: the frozen RTL and bench with the patches of eco/r1.1 and
# eco/r1.2, laid out by make release-source
design = "build/r1.2/designs/vpa_tile.json"

# release 1.2: the routed release 1.0 tile with its fill
[files]
synth = "build/tile/synth.v"
def = "build/tile_fill/final.def"
gds = "build/tile_fill/final.gds"

# fill only: every cell, connection, wire below the fill and pin as routed
# in release 1.0, and nothing above Metal5
[frozen]
start = "build/tile/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2 adds metal fill to the routed release 1.0 tile and changes nothing else"

[[mode]]
name = "func"
sdc = ["constraints/vpa_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpa_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# port budgets from the east-west hop and the north band, derived in the tile's constraints
[[timing.port]]
name = "*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "w_op_in*"
input_ns = [0.0, 3.3]

[[timing.port]]
name = "w_x_in*"
input_ns = [0.0, 3.3]

[[timing.port]]
name = "w_act_in*"
input_ns = [0.0, 3.3]

[[timing.port]]
name = "e_x_in*"
input_ns = [0.0, 3.3]

[[timing.port]]
name = "n_rdata*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "n_halo_n*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "n_halo_s*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "n_weight*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "e_op_out*"
output_ns = [0.0, 4.275]

[[timing.port]]
name = "e_x_out*"
output_ns = [0.0, 4.275]

[[timing.port]]
name = "e_act_out*"
output_ns = [0.0, 4.275]

[[timing.port]]
name = "w_x_out*"
output_ns = [0.0, 4.275]

[[timing.port]]
name = "n_wdata*"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "n_wvalid"
output_ns = [0.0, 4.0]
