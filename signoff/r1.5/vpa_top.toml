include = "signoff/vpa_top.limits.toml"
# release 1.5: the frozen RTL and bench with the patches of eco/r1.1 to
# eco/r1.5, laid out by make release-source
design = "build/r1.5/design.json"
patience = 3

# release 1.5: the top laid out again from its sources in its outline and
# pins, with the tiles of release 1.5, and filled
[files]
synth = "build/top15/synth.v"
def = "build/top15_fill/final.def"
gds = "build/top15_fill/final.gds"

# what the SoC is built around: ports, pins, pin order, outline and the
# SoC's own layers as in the routed release 1.4 top
[frozen]
start = "build/top14_fill/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopVia2", "TopMetal2"]
reason = "release 1.5 lays the top out again for clock trees of lower power, and keeps what the SoC's floorplan and routing depend on"

# power on the workload run's window of sustained work, with each tile at
# its own run's power on the same window
[power]
from_ns = "window_from_ns"
to_ns = "window_to_ns"

# the release's own target: the block's power on the window at least 10%
# below release 1.4's 66.982 mW on the same window (signoff/r1.4/vpa_top.window.toml)
[[goal]]
figure = "power_mw"
max = 60.28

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
sdc = ["constraints/vpa_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpa_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "vpa_tile"
lef = "build/tile15_fill/vpa_tile.lef"
gds = "build/tile15_fill/final.gds"
lib = { slow = "build/tile15_fill/signoff_views/vpa_tile_slow.lib", typical = "build/tile15_fill/signoff_views/vpa_tile_typ.lib", fast = "build/tile15_fill/signoff_views/vpa_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside resets, each sampled by its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req", "u_config.ack"]
reason = "four-phase request and acknowledge of the APB bridge"

[[crossing]]
scheme = "reset"
from = ["u_reset.logic_stage"]
reason = "the compute domain's reset state, synchronized into the APB domain so that the bridge ends accesses during a compute reset"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.write", "u_bridge.addr", "u_bridge.wdata", "u_config.rdata", "u_config.error"]
reason = "held stable while the request or acknowledge that the listed synchronizers carry is high"

# scan ports, and the stream budgets carried into shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "op_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# The top holds over 10,000 cells, so its runs leave out the kit's extra rules
# as a release does; they run on one core, and make drc-extra-rules runs them
# on the whole filled top with signoff/r1.5/vpa_top.extra_rules.toml.
[decks]
extra_rules = false

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_enable", "op_data[8]", "op_data[9]"]
reason = "APB accesses are word aligned, the bridge starts an access on apb_sel at the end of the setup phase, and bits 9:8 of the operation word are reserved"

# the kit's technology and cell LEF files, as synthesis and layout read them,
# in place of the flow platform's copies
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
