import argparse
import json
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("--filled", nargs="+", default=[], metavar="LAYER",
                    help="layers that the level fills, which fail under a minimum as well")
options = parser.parse_args()

# rule values as the kit's density deck merges them
klayout_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout")
sources = [os.path.join(klayout_dir, "tech", "drc", "rule_decks", "sg13g2_tech_default.json"),
           os.path.join(klayout_dir, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")]
rules = {}
for path in sources:
    if not os.path.exists(path):
        sys.exit(f"FAIL  rule values {path} do not exist")
    rules.update(json.load(open(path))["drc_rules"])

# layer: drawing and fill datatypes, slits, then global and window limits
metal_window = ("MFil_h", "MFil_k", "MFil_h_w")
LAYERS = [
    ("Activ", 1, [0, 20, 22], None, ("AFil_g", "AFil_g1"), ("AFil_g2", "AFil_g3", "AFil_g_w")),
    ("GatPoly", 5, [0, 22], None, ("GFil_g", None), None),
    ("Metal1", 8, [0, 22], 24, ("M1_j", "M1_k"), metal_window),
    ("Metal2", 10, [0, 22], 24, ("Mn_j", "Mn_k"), metal_window),
    ("Metal3", 30, [0, 22], 24, ("Mn_j", "Mn_k"), metal_window),
    ("Metal4", 50, [0, 22], 24, ("Mn_j", "Mn_k"), metal_window),
    ("Metal5", 67, [0, 22], 24, ("Mn_j", "Mn_k"), metal_window),
    ("TopMetal1", 126, [0, 22], 24, ("TM1_c", "TM1_d"), None),
    ("TopMetal2", 134, [0, 22], 24, ("TM2_c", "TM2_d"), None),
]
FILL = 22
BOUNDARY = (189, 0)
unknown = set(options.filled) - {layer[0] for layer in LAYERS}
if unknown:
    sys.exit(f"FAIL  no density rule for {', '.join(sorted(unknown))}")


def limit(key):
    if key is None:
        return None
    if key not in rules:
        sys.exit(f"FAIL  rule value {key} is missing")
    return float(rules[key])


if not os.path.exists(options.layout):
    sys.exit(f"FAIL  {options.layout} does not exist")
layout = db.Layout()
layout.read(options.layout)
name = os.path.basename(options.layout)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"FAIL  {name}: {len(tops)} top cells")
top = tops[0]


def region(layer, datatype):
    index = layout.find_layer(layer, datatype)
    return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))


# The die is the prBoundary where the top cell has one, else the layout's
# extent, as in the kit's deck.
die = region(*BOUNDARY)
if die.is_empty():
    die = db.Region(top.bbox())
die_box = die.bbox()
die_area = die.area()
if die_area == 0:
    sys.exit(f"FAIL  {name}: nothing was read")


# Windows step by half their size from the lower left corner. Where the steps
# miss the upper or right edge, a last row or column ends on it, and a window
# wider than the die is cut to it.
def starts(low, high, size):
    if high - low <= size:
        return [low]
    found = list(range(low, high - size + 1, size // 2))
    if found[-1] + size < high:
        found.append(high - size)
    return found


def windows(size_um):
    size = round(size_um / layout.dbu)
    for x in starts(die_box.left, die_box.right, size):
        for y in starts(die_box.bottom, die_box.top, size):
            yield db.Box(x, y, x + size, y + size) & die_box


def percent(value):
    return f"{100 * value:.2f}"


def bounds(low, high):
    return f"{'' if low is None else percent(low)}..{'' if high is None else percent(high)}"


print(f"{name}: {top.name}, die {die_box.to_dtype(layout.dbu)}, {die_area * layout.dbu ** 2:.0f} um2")
print(f"{'layer':10} {'fill':>6} {'global %':>9} {'rule %':>12} {'windows %':>14} {'rule %':>12}  result")
failed = []
for label, layer, datatypes, slit, global_keys, window_keys in LAYERS:
    shapes = db.Region()
    for datatype in datatypes:
        shapes += region(layer, datatype)
    if slit is not None:
        shapes -= region(layer, slit)
    shapes.merge()
    fill = region(layer, FILL).count()
    filled = label in options.filled

    low, high = limit(global_keys[0]), limit(global_keys[1])
    density = shapes.area() / die_area
    result = []
    if low is not None and density < low:
        result.append("global UNDER" if filled else "global under")
    if high is not None and density > high:
        result.append("global OVER")

    window_text, window_rule = "", ""
    if window_keys:
        window_low, window_high, size = (limit(key) for key in window_keys)
        figures = [shapes.area(box) / box.area() for box in windows(size)]
        window_text = f"{percent(min(figures))}..{percent(max(figures))}"
        window_rule = f"{bounds(window_low, window_high)} /{size:.0f}"
        if min(figures) < window_low:
            under = "UNDER" if filled else "under"
            result.append(f"{sum(figure < window_low for figure in figures)} of {len(figures)} windows {under}")
        if max(figures) > window_high:
            result.append(f"{sum(figure > window_high for figure in figures)} of {len(figures)} windows OVER")

    if any("OVER" in item or "UNDER" in item for item in result):
        failed.append(label)
    print(f"{label:10} {fill:6d} {percent(density):>9} {bounds(low, high):>12} {window_text:>14} {window_rule:>12}  "
          f"{', '.join(result) or 'pass'}{'' if filled else '  (not filled here)'}")

# A layer that the level fills must be within its rules. One that it leaves
# to the SoC's fill may be under a minimum, never over a maximum.
if failed:
    print(f"FAIL  {name}: outside the kit's density rules on {', '.join(failed)}")
    sys.exit(1)
print(f"pass  {name}: {len(options.filled)} filled layers within the kit's density rules, none over a maximum")
