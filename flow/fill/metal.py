import argparse
import os
import sys
import time
import tomllib

import klayout.db as db

from pack import pack, pack_polygons

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--settings", nargs="+", required=True, help="settings files, each later one over the ones before")
parser.add_argument("--keepout", required=True)
parser.add_argument("--out", help="fill rectangles, one 'LAYER x1 y1 x2 y2' a line in DEF units")
parser.add_argument("--sweep", help="base distances to measure, such as 0.42,0.6,0.8; writes no fill")
parser.add_argument("--timing", type=float, help="timing distance of every layer, for a sweep")
parser.add_argument("--layers", help="only these layers")
options = parser.parse_args()


def merged(base, over):
    for key, value in over.items():
        if isinstance(value, dict) and isinstance(base.get(key), dict):
            merged(base[key], value)
        else:
            base[key] = value
    return base


settings = {}
for path in options.settings:
    merged(settings, tomllib.load(open(path, "rb")))
level = settings["level"][options.level]
for name, rule in settings["layer"].items():
    rule.update(level.get(name, {}))
    if options.timing is not None:
        rule["timing_distance"] = options.timing
layers = options.layers.split(",") if options.layers else level["layers"]
outside = level.get("outside", [])
start = time.time()


def log(text):
    print(f"fill: {time.time() - start:6.1f} s  {text}", flush=True)


# nets that keep the timing distance: every clock net of the database, and
# the level's own list
def plain(name):
    return name.replace("\\", "")


timing_nets = set()
nets = set()
in_nets = False
net = None
with open(options.def_file) as text:
    for line in text:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            stripped = line.lstrip()
            if stripped.startswith("- "):
                net = plain(stripped.split()[1])
                nets.add(net)
            if "+ USE CLOCK" in line:
                timing_nets.add(net)
clock_count = len(timing_nets)
listed = [plain(line.strip()) for line in open(options.keepout) if line.strip() and not line.startswith("#")]
unknown = [name for name in listed if name not in nets]
if unknown:
    sys.exit(f"fill: {options.keepout} names {len(unknown)} nets that the DEF lacks, such as {unknown[0]}")
timing_nets.update(listed)
log(f"{clock_count} clock nets and {len(listed)} listed nets keep the timing distance")

# The database as the router's check sees it, cells and macros by their LEF
# pins and obstructions, with each wire's net.
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef")
read = db.LoadLayoutOptions()
config = read.lefdef_config
config.lef_files = [os.path.join(kit, "sg13g2_tech.lef"), os.path.join(kit, "sg13g2_stdcell.lef")] + \
    os.environ.get("MACRO_LEFS", "").split()
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 1
config.net_property_name = "net"
config.produce_fills = False
database = db.Layout()
database.read(options.def_file, read)
database_top = database.top_cell()
log(f"read {options.def_file}")

layout = db.Layout()
layout.read(options.gds)
gds_top = layout.top_cell()
if gds_top.name != database_top.name or abs(layout.dbu - database.dbu) > 1e-9:
    sys.exit(f"fill: {options.gds} is not the layout of {options.def_file}")
log(f"read {options.gds}")

outline = database.find_layer(db.LayerInfo("OUTLINE"))
die = db.Region(database_top.shapes(outline)) if outline is not None else db.Region()
if die.is_empty():
    sys.exit("fill: the DEF has no die area")
die_area = die.area()

# outlines of the instances that hold their own fill on some layers
held = db.Region()
held_cells = [database.cell(name).cell_index() for name in outside if database.cell(name)]
for instance in database_top.each_inst():
    if instance.cell_index in held_cells:
        held.insert(instance.bbox())
log(f"{held.count()} instances hold their own fill")


def microns(value):
    return round(value / layout.dbu)


def shapes(source, top, names, skip):
    region = db.Region()
    for name in names:
        index = source.find_layer(name)
        if index is None:
            continue
        iterator = top.begin_shapes_rec(index)
        for cell in skip:
            iterator.unselect_cells(cell)
        region += db.Region(iterator)
    return region


def net_shapes(name):
    region = db.Region()
    index = database.find_layer(db.LayerInfo(name))
    if index is None:
        return region
    for shape in database_top.shapes(index).each():
        if plain(str(shape.property("net"))) in timing_nets:
            region.insert(shape.polygon)
    return region


order = [name for name, _ in sorted(settings["layer"].items(), key=lambda item: item[1]["gds"])]


def adjacent(name):
    index = order.index(name)
    return [order[i] for i in (index - 1, index + 1) if 0 <= i < len(order)]


def held_layer(name):
    return name in level.get("held_layers", [])


def blocked(name):
    rule = settings["layer"][name]
    gds = rule["gds"]
    skip = outside if held_layer(name) else []
    drawn = shapes(layout, gds_top, [db.LayerInfo(gds, 0), db.LayerInfo(gds, 2)], skip)
    lef_view = shapes(database, database_top, [db.LayerInfo(name), db.LayerInfo(name + ".PIN"),
                                               db.LayerInfo(name + ".OBS")], skip)
    keep = shapes(layout, gds_top, [db.LayerInfo(gds, 23), db.LayerInfo(160, 0)], [])
    trans = shapes(layout, gds_top, [db.LayerInfo(26, 0)], [])
    timing = db.Region()
    reach = microns(rule.get("timing_distance", 0.0))
    if reach > 0:
        for other in [name] + adjacent(name):
            timing += net_shapes(other).sized(reach)
    return drawn.merged(), (drawn + lef_view).merged(), keep + trans.sized(microns(1.0)), timing


def fill_layer(name, distance, drawn, metal, keep, timing):
    rule = settings["layer"][name]
    d = microns(distance)
    area = die.sized(-d)
    if held_layer(name):
        area -= held.sized(d)
    free = area - metal.sized(d) - keep - timing
    horizontal = rule["direction"] == "horizontal"
    density = (drawn & die).merged().area() / die_area

    # fill that follows the free area as polygons, each streamed as the
    # rectangles that make it up
    if rule.get("follow", False):
        fill = db.Region()
        for polygon in pack_polygons(free, microns(rule["width"][0]), microns(rule["width"][1]),
                                     microns(rule["space"]), horizontal, microns(settings["grid"])):
            fill.insert(polygon)
        boxes = []
        for polygon in fill.decompose_trapezoids_to_region(
                db.Polygon.TD_htrapezoids if horizontal else db.Polygon.TD_vtrapezoids).each():
            if not polygon.is_box():
                sys.exit(f"fill: {name} fill holds a shape that is no rectangle: {polygon}")
            boxes.append(polygon.bbox())
        return boxes, density, fill.area() / die_area

    boxes = pack(free, microns(rule["width"][0]), microns(rule["width"][1]), microns(rule["space"]),
                 horizontal, microns(settings["grid"]))
    fill = db.Region()
    for box in boxes:
        fill.insert(box)

    # a second pass across the layer's direction, in what the channels left
    if rule.get("across", False):
        rest = free - fill.sized(microns(rule["space"]))
        across = pack(rest, microns(rule["width"][0]), microns(rule["width"][1]), microns(rule["space"]),
                      not horizontal, microns(settings["grid"]))
        for box in across:
            fill.insert(box)
        boxes += across
    return boxes, density, fill.area() / die_area


if options.sweep:
    distances = [float(value) for value in options.sweep.split(",")]
    if outside:
        print(f"figures count no shape inside {', '.join(outside)}")
    print(f"{'layer':10} {'drawn %':>8} " + " ".join(f"{'d=' + str(d):>8}" for d in distances))
    for name in layers:
        obstacles = blocked(name)
        figures = []
        for distance in distances:
            _, density, fill = fill_layer(name, distance, *obstacles)
            figures.append(100 * (density + fill))
        print(f"{name:10} {100 * density:8.2f} " + " ".join(f"{figure:8.2f}" for figure in figures), flush=True)
    sys.exit(0)

if not options.out:
    sys.exit("fill: give --out or --sweep")
with open(options.out + ".part", "w") as out:
    for name in layers:
        boxes, density, fill = fill_layer(name, settings["layer"][name]["distance"], *blocked(name))
        for box in boxes:
            out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
        log(f"{name}: {len(boxes)} fill shapes, {100 * density:.2f}% drawn and {100 * fill:.2f}% fill, "
            f"{100 * (density + fill):.2f}% of the die{' outside the held instances' if held_layer(name) else ''}")
os.replace(options.out + ".part", options.out)
