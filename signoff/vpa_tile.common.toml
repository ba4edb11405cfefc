include = "signoff/vpa_tile.limits.toml"
design = "$source/designs/vpa_tile.json"

# the release's tile in release 1.2's outline, and filled
[files]
synth = "$tile/synth.v"
def = "$tile_fill/final.def"
gds = "$tile_fill/final.gds"

# the abstract that the top is routed to: ports, pins, pin order and outline
# as in the routed release 1.2 tile
[frozen]
start = "build/tile_fill/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "each release lays the tile out again and keeps the abstract of release 1.2"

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

# CLK_PERIOD sets the grade's functional period and port budgets in the
# constraints
[[mode]]
name = "func"
sdc = ["constraints/vpa_tile.func.sdc"]
vars = { CLK_PERIOD = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/vpa_tile.shift.sdc"]
vars = { CLK_PERIOD = "$period" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# the kit's technology and cell LEF files, as synthesis and layout read them,
# in place of the flow platform's copies
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# The tile holds over 10,000 cells, so its runs leave out the kit's extra
# rules as a release does; make drc-extra-rules runs them on the whole filled
# tile with signoff/vpa_tile.extra_rules.toml.
