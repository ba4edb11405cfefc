include = "signoff/vpa_tile.limits.toml"
# release 1.1: the frozen RTL and bench with the patches of eco/r1.1,
# laid out by make release-source
design = "build/r1.1/designs/vpa_tile.json"

[files]
synth = "build/tile/synth.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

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
