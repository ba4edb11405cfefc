include = "signoff/vpa_tile.limits.toml"
# release 1.5: the frozen RTL and bench with the patches of eco/r1.1 to
# eco/r1.5, laid out by make release-source
design = "build/r1.5/designs/vpa_tile.json"

# release 1.3's tile laid out again with its clock tree built for power, and filled
[files]
synth = "build/tile15/synth.v"
def = "build/tile15_fill/final.def"
gds = "build/tile15_fill/final.gds"

# the abstract that the top is routed to: ports, pins, pin order and outline
# as in the routed release 1.2 tile
[frozen]
start = "build/tile_fill/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 lays the tile out again for a clock tree of lower power, and keeps the abstract of release 1.2"

# power on the workload run's window of sustained work: three 64-block
# strips convolved, drained and loaded in turn
[power]
from_ns = "window_from_ns"
to_ns = "window_to_ns"

# the kit's Liberty at every corner, as synthesis, layout, the own checks and
# the hand-off read it, in place of the flow platform's copy
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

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
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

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

# the kit's technology and cell LEF files, as synthesis and layout read them,
# in place of the flow platform's copies
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# The tile holds over 10,000 cells, so its runs leave out the kit's extra
# rules as a release does; make drc-extra-rules runs them on the whole filled
# tile with signoff/r1.5/vpa_tile.extra_rules.toml.
