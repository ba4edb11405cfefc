"""No shape on TopMetal2 or TopVia2 in a GDS, or in a DEF read with its LEFs.

Layer numbers are the kit's (TopVia2 133, TopMetal2 134). An obstruction
from a macro's LEF is no shape and is left out.
"""
import argparse
import os
import sys

import klayout.db as db

RESERVED = {133: "TopVia2", 134: "TopMetal2"}
OBSTRUCTION = 4

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("--lef", nargs="*", default=[])
parser.add_argument("--map")
options = parser.parse_args()

if not os.path.exists(options.layout):
    sys.exit(f"FAIL  {options.layout} does not exist")

load = db.LoadLayoutOptions()
if options.layout.endswith(".def"):
    config = load.lefdef_config
    config.map_file = options.map
    config.lef_files = [os.path.abspath(lef) for lef in options.lef]
    config.read_lef_with_def = False
    load.lefdef_config = config
layout = db.Layout()
layout.read(options.layout, load)

shapes = 0
found = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for top in layout.top_cells():
        count = 0
        first = None
        shape = top.begin_shapes_rec(index)
        while not shape.at_end():
            if first is None:
                first = shape.shape().bbox().transformed(shape.trans()).to_dtype(layout.dbu)
            count += 1
            shape.next()
        shapes += count
        if info.layer in RESERVED and info.datatype != OBSTRUCTION and count:
            found.append(f"{count} shapes on {RESERVED[info.layer]} {info.layer}/{info.datatype}, the first at {first}")

name = os.path.basename(options.layout)
if shapes == 0:
    sys.exit(f"FAIL  {name}: nothing was read")
for line in found:
    print(f"FAIL  {name}: {line}")
if not found:
    print(f"pass  {name}: none of {shapes} shapes is on TopMetal2 or TopVia2")
sys.exit(1 if found else 0)
