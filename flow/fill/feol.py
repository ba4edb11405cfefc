import argparse
import re
import sys
import time

import klayout.db as db

from pack import pack

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("output")
parser.add_argument("--def", dest="def_file", required=True)
options = parser.parse_args()
start = time.time()

layout = db.Layout()
layout.read(options.layout)
top = layout.top_cell()


def microns(value):
    return round(value / layout.dbu)


text = open(options.def_file).read(1 << 20)
found = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
if not found or not units:
    sys.exit(f"feol fill: no die area in {options.def_file}")
scale = 1 / (int(units.group(1)) * layout.dbu)
die = db.Box(*(round(int(value) * scale) for value in found.groups()))
die_area = die.area()

# Fill goes only where no instance is, so that no device layer lies over a
# cell. Via cells hold no front-end layer and are passed over.
FEOL = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0)]
feol_layers = [index for index in (layout.find_layer(*pair) for pair in FEOL) if index is not None]
holds = {}
instances = db.Region()
for instance in top.each_inst():
    cell = instance.cell_index
    if cell not in holds:
        holds[cell] = any(not layout.cell(cell).bbox_per_layer(index).empty() for index in feol_layers)
    if holds[cell]:
        instances.insert(instance.bbox())
instances.merge()
room = db.Region(die) - instances.sized(microns(1.1))
search = room.sized(microns(2.0))


def near(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(layout, top, index, search, True))


# Activ fill: the kit's AFil rules
activ_free = db.Region(die).sized(-microns(0.42)) - instances.sized(microns(1.1))
activ_free -= near(1, 0).sized(microns(0.42)) + near(1, 23)
activ_free -= (near(6, 0) + near(5, 0)).sized(microns(1.1))
activ_free -= (near(31, 0) + near(32, 0) + near(26, 0)).sized(microns(1.0))
activ_free -= near(46, 21).sized(microns(1.5))
activ = pack(activ_free, microns(1.0), microns(5.0), microns(0.42), True, microns(0.005))
activ_region = db.Region()
for box in activ:
    activ_region.insert(box)

# GatPoly fill: the kit's GFil rules, and clear of the Activ fill, so that
# none stands over it
gatpoly_free = db.Region(die).sized(-microns(0.42)) - instances.sized(microns(1.1))
gatpoly_free -= near(5, 23)
gatpoly_free -= (near(1, 0) + near(5, 0) + near(6, 0) + near(14, 0) + near(7, 21) + near(28, 0)).sized(microns(1.1))
gatpoly_free -= (near(31, 0) + near(32, 0) + near(26, 0) + activ_region).sized(microns(1.1))
gatpoly = pack(gatpoly_free, microns(0.7), microns(5.0), microns(0.8), True, microns(0.005))

for (layer, boxes) in ((1, activ), (5, gatpoly)):
    shapes = top.shapes(layout.layer(layer, 22))
    for box in boxes:
        shapes.insert(box)
    area = sum(box.area() for box in boxes)
    print(f"feol fill: layer {layer}/22, {len(boxes)} shapes, {100 * area / die_area:.2f}% of the die")
print(f"feol fill: {100 * room.area() / die_area:.2f}% of the die lies 1.1 um clear of every instance")

options_out = db.SaveLayoutOptions()
options_out.gds2_write_timestamps = False
layout.write(options.output, options_out)
print(f"feol fill: {top.name} written to {options.output} in {time.time() - start:.1f} s")
