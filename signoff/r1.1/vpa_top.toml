include = "signoff/vpa_top.limits.toml"
# release 1.1: the frozen RTL and bench with the patches of eco/r1.1,
# laid out by make release-source
design = "build/r1.1/design.json"
patience = 3

# release 1.1: an ECO on the routed release 1.0 top
[files]
synth = "build/top_eco/synth.v"
def = "build/top_eco/final.def"
gds = "build/top_eco/final.gds"

# except is written by make frozen-except from the functional patch
[frozen]
start = "build/top/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  "_12452_",
  "_12467_",
  "_12552_",
  "_12840_",
  "_12841_",
  "_13113_",
  "_13122_",
  "_13289_",
  "_13290_",
  "_13293_",
  "_13296_",
  "_13298_",
  "_13299_",
  "_13306_",
  "_13310_",
  "_13311_",
  "_13313_",
  "_13314_",
  "_13315_",
  "_13319_",
  "_13324_",
  "_13327_",
  "_13328_",
  "_13332_",
  "_13333_",
  "_13334_",
  "_13335_",
  "_13337_",
  "_13338_",
  "_13339_",
  "_13340_",
  "_13341_",
  "_13342_",
  "_13343_",
  "_13344_",
  "_13345_",
  "_13346_",
  "_13347_",
  "_13348_",
  "_13349_",
  "_13350_",
  "_13351_",
  "_13352_",
  "_13353_",
  "_13354_",
  "_13355_",
  "_13356_",
  "_13357_",
  "_13358_",
  "_13359_",
  "_13360_",
  "_13363_",
  "_13364_",
  "_13365_",
  "_13367_",
  "_13369_",
  "_13370_",
  "_13371_",
  "_13372_",
  "_13373_",
  "_13374_",
  "_13375_",
  "_13376_",
  "_13377_",
  "_13378_",
  "_13379_",
  "_13380_",
  "_13381_",
  "_13382_",
  "_13383_",
  "_13384_",
  "_13385_",
  "_13387_",
  "_13388_",
  "_13389_",
  "_13390_",
  "_13391_",
  "_13392_",
  "_13393_",
  "_13394_",
  "_13395_",
  "_13396_",
  "_13397_",
  "_13398_",
  "_13399_",
  "_13400_",
  "_13401_",
  "_13402_",
  "_13403_",
  "_13404_",
  "_13405_",
  "_13406_",
  "_13407_",
  "_13408_",
  "_13409_",
  "_13410_",
  "_13411_",
  "_13412_",
  "_13413_",
  "_13414_",
  "_13415_",
  "_13416_",
  "_13417_",
  "_13418_",
  "_13419_",
  "_13420_",
  "_13421_",
  "_13422_",
  "_13423_",
  "_13424_",
  "_13425_",
  "_13426_",
  "_13427_",
  "_13428_",
  "_13429_",
  "_13430_",
  "_13431_",
  "_13432_",
  "_13433_",
  "_13434_",
  "_13435_",
  "_13436_",
  "_13437_",
  "_13438_",
  "_13439_",
  "_13440_",
  "_13441_",
  "_13442_",
  "_13443_",
  "_13444_",
  "_13445_",
  "_13446_",
  "_13447_",
  "_13448_",
  "_13449_",
  "_13450_",
  "_13451_",
  "_13452_",
  "_13453_",
  "_13454_",
  "_13456_",
  "_13457_",
  "_13458_",
  "_13459_",
  "_13460_",
  "_13461_",
  "_13462_",
  "_13463_",
  "_13464_",
  "_13465_",
  "_13466_",
  "_19323_",
  "fanout20004",
  "fanout20109",
  "fanout23859",
  "rebuffer25145",
  "rebuffer25163",
  "rebuffer25164",
  "rebuffer25167",
  "rebuffer25168",
  "rebuffer25169",
  "rebuffer25170",
  "rebuffer25172",
  "rebuffer25173",
  "rebuffer25174",
  "rebuffer25208",
  "rebuffer25209",
  "rebuffer6242",
  "rebuffer6525",
  "rebuffer7121",
  "rebuffer8441",
  "rebuffer9654",
  "rebuffer9655",
  "rebuffer9656",
  "rebuffer9657",
  "rebuffer9658",
  "rebuffer9659",
  "rebuffer9661",
  "rebuffer9663",
  "rebuffer9729",
  "rebuffer9748",
  "rebuffer9749",
]
reason = "the cells of the old cones of the registers that REVISION changes, which drive nothing after the patch"

# the ECO's own targets: no cell of the frozen layout moves or changes size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/vpa_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpa_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "vpa_tile"
lef = "build/tile/vpa_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/signoff_views/vpa_tile_slow.lib", typical = "build/tile/signoff_views/vpa_tile_typ.lib", fast = "build/tile/signoff_views/vpa_tile_fast.lib" }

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
# as a release does; those run on one core and would take hours on this die.
[decks]
extra_rules = false

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_enable", "op_data[8]", "op_data[9]"]
reason = "APB accesses are word aligned, the bridge starts an access on apb_sel at the end of the setup phase, and bits 9:8 of the operation word are reserved"
