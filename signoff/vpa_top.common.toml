include = "signoff/vpa_top.limits.toml"
design = "$source/design.json"
patience = 3

# the release's top, laid out again from its sources in its outline and
# pins with the release's tiles, and filled
[files]
synth = "$top/synth.v"
def = "$top_fill/final.def"
gds = "$top_fill/final.gds"

# what the SoC is built around: ports, pins, pin order, outline and the
# SoC's own layers as in the routed top of the release before
[frozen]
start = "$frozen_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopVia2", "TopMetal2"]
reason = "each release lays the top out again and keeps what the SoC's floorplan and routing depend on"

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

# CLK_PERIOD sets the grade's functional period in the constraints
[[mode]]
name = "func"
sdc = ["constraints/vpa_top.func.sdc"]
vars = { CLK_PERIOD = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/vpa_top.shift.sdc"]
vars = { CLK_PERIOD = "$period" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "vpa_tile"
lef = "$tile_fill/vpa_tile.lef"
gds = "$tile_fill/final.gds"
lib = { slow = "$tile_fill/signoff_views/vpa_tile_slow.lib", typical = "$tile_fill/signoff_views/vpa_tile_typ.lib", fast = "$tile_fill/signoff_views/vpa_tile_fast.lib" }
# the tile's own run in the same grade, whose power each tile counts with
report = "$tile_run/report.json"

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

# The top holds over 10,000 cells, so its runs leave out the kit's extra
# rules as a release does; make drc-extra-rules runs them on the whole filled
# top with signoff/vpa_top.extra_rules.toml.

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_enable", "op_data[8]", "op_data[9]"]
reason = "APB accesses are word aligned, the bridge starts an access on apb_sel at the end of the setup phase, and bits 9:8 of the operation word are reserved"

# the kit's technology and cell LEF files, as synthesis and layout read them,
# in place of the flow platform's copies
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
