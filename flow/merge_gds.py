import os
import sys

import klayout.db as db

def_file, gds_file, top_name = sys.argv[1:4]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
macro_lefs = os.environ.get("MACRO_LEFS", "").split()
macro_gds = os.environ.get("MACRO_GDS", "").split()

# Cell layouts. A macro's GDS holds its own copy of the standard cells it uses,
# and its cells are skipped where the kit's cell of that name is already read,
# so that no cell carries its shapes twice.
cells = db.Layout()
cells.read(os.path.join(kit, "gds", "sg13g2_stdcell.gds"))
macro_options = db.LoadLayoutOptions()
macro_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in macro_gds:
    cells.read(path, macro_options)
    print(f"merge_gds: macro layouts from {path}")

# every cell of the DEF is taken from those layouts, none from its LEF outline
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(os.environ["PLATFORM_DIR"], "sg13g2.map")
config.lef_files = [os.path.join(kit, "lef", "sg13g2_tech.lef"), os.path.join(kit, "lef", "sg13g2_stdcell.lef")] + macro_lefs
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 2
config.macro_layouts = [cells]

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"merge_gds: the DEF has no cell {top_name}")

used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)
empty = sorted(name for name in used if layout.cell(name).is_empty())
if empty:
    sys.exit(f"merge_gds: no layout for {', '.join(empty[:10])}")

# The map puts pin shapes on the pin datatype (2) and, for the most part, on
# the drawing datatype (0) too. Each pin shape is added to the drawing layer,
# so that the parent's wires always land on metal.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 2:
        continue
    pins = db.Region(top.shapes(index))
    if pins.is_empty():
        continue
    drawing = layout.layer(info.layer, 0)
    missing = pins - db.Region(top.begin_shapes_rec(drawing))
    top.shapes(drawing).insert(missing)
    copied += missing.count()
    print(f"merge_gds: layer {info.layer}: {pins.count()} pin shapes, {missing.count()} added to drawing")

# no time stamp, so that a rebuilt layout is the same file as the one signed off
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"merge_gds: {top_name} with {len(used)} cell kinds and {copied} pin shapes added, written to {gds_file}")
