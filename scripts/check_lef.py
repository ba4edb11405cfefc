"""Read a block's LEF abstract back: its pins, the edge and layers of each,
its supply pins, and how much of the outline each layer's obstructions cover.
Prints pass and FAIL lines and exits 1 on any FAIL."""
import argparse
import fnmatch
import re
import sys


def parse_lef(path, macro):
    text = open(path).read()
    found = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not found:
        sys.exit(f"{path}: no MACRO {macro}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        sys.exit(f"{path}: {macro} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin, re.M)
        shapes = []
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.M | re.S):
            shapes += shapes_of(port, path, name)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "shapes": shapes,
        }
    obstructions = []
    for block in re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S):
        obstructions += shapes_of(block, path, "OBS")
    return float(size.group(1)), float(size.group(2)), pins, obstructions


def shapes_of(block, path, owner):
    shapes = []
    layer = None
    for statement in block.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [word for word in words[1:] if word != "MASK"]
            if layer is None or len(numbers) != 4:
                sys.exit(f"{path}: {owner}: rectangle not understood: {statement.strip()}")
            shapes.append((layer, *map(float, numbers)))
        elif words[0] in ("POLYGON", "VIA"):
            sys.exit(f"{path}: {owner}: {words[0]} is not read by this check")
        elif words[0] not in ("CLASS", "SPACING", "DESIGNRULEWIDTH", "WIDTH"):
            sys.exit(f"{path}: {owner}: statement not understood: {statement.strip()}")
    return shapes


def covered(rects):
    """Area of the union of rectangles, by slabs between their x edges."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        height = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                height += high - low
                top = high
            elif high > top:
                height += high - top
                top = high
        area += height * (right - left)
    return area


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    edges = []
    if x1 <= 0.0:
        edges.append("west")
    if x2 >= width:
        edges.append("east")
    if y1 <= 0.0:
        edges.append("south")
    if y2 >= height:
        edges.append("north")
    return edges


def netlist_ports(path, module):
    text = open(path).read()
    found = re.search(rf"^module\s+{re.escape(module)}\b(.*?)^endmodule", text, re.M | re.S)
    if not found:
        sys.exit(f"{path}: no module {module}")
    ports = set()
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", found.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if not width:
                ports.add(name)
                continue
            high, low = map(int, re.findall(r"\d+", width))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{name}[{bit}]")
    if not ports:
        sys.exit(f"{path}: module {module} has no ports")
    return ports


def placed_extents(path, lefs):
    """Extremes of every placed macro master in a DEF, in um, by master name."""
    sizes = {}
    for lef in lefs:
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    extents = {}
    pattern = r"^\s*-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for master, x, y, orient in re.findall(pattern, text, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / scale, int(y) / scale
        for key, value, pick in ((".xmin", x, min), (".ymin", y, min), (".xmax", x + width, max), (".ymax", y + height, max)):
            extents[master + key] = pick(extents.get(master + key, value), value)
    missing = [name for name in sizes if name + ".xmin" not in extents]
    if missing:
        sys.exit(f"{path}: no placed instance of {missing}")
    return extents


parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--macro", required=True)
parser.add_argument("--netlist", help="every port of the module must be a pin")
parser.add_argument("--edge", nargs=4, action="append", default=[], metavar=("PATTERNS", "EDGE", "FROM", "TO"),
                    help="pins matching the space-separated patterns lie on EDGE between FROM and TO along it, "
                         "each a number of um, 'middle', 'end', MASTER.xmin (xmax, ymin, ymax) of the placed macros, "
                         "or a factor of one (0.4*end)")
parser.add_argument("--def", dest="layout", help="placed design whose macros give the marks of --edge")
parser.add_argument("--macro-lefs", nargs="+", default=[], help="LEFs that give the sizes of the macros in --def")
parser.add_argument("--signal-layers", nargs="+", required=True)
parser.add_argument("--supply-layers", nargs="+", required=True)
parser.add_argument("--blocked", nargs="+", required=True, help="layers whose obstructions must cover the outline")
parser.add_argument("--free", nargs="+", default=[], help="layers with no pin and no obstruction")
args = parser.parse_args()

width, height, pins, obstructions = parse_lef(args.lef, args.macro)
failures = 0


def listed(names):
    return f" ({', '.join(names[:5])}{', ...' if len(names) > 5 else ''})" if names else ""


def verdict(ok, text):
    global failures
    print(("pass  " if ok else "FAIL  ") + text)
    failures += not ok


print(f"{args.macro}: {width:.2f} x {height:.2f} um, {len(pins)} pins, {len(obstructions)} obstruction rectangles")

# pins against the netlist's ports
signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
if args.netlist:
    ports = netlist_ports(args.netlist, args.macro)
    missing = sorted(ports - set(signals))
    extra = sorted(set(signals) - ports)
    verdict(not missing and not extra,
            f"{len(ports)} netlist ports, {len(signals)} signal pins" + listed(missing + extra))

# every signal pin on the outline, on a signal layer
print(f"{'pins':34} {'count':>5}  {'edge':12} {'span along it, um':22} layers")
groups = {}
for name, pin in sorted(signals.items()):
    group = re.sub(r"\[\d+\]$", "", name)
    groups.setdefault(group, []).append((name, pin))
off_edge = []
wrong_layer = []
for group, members in groups.items():
    edges = set()
    layers = set()
    low, high = float("inf"), float("-inf")
    for name, pin in members:
        if not pin["shapes"]:
            off_edge.append(name)
            continue
        on = set()
        for shape in pin["shapes"]:
            on |= set(edge_of(shape, width, height))
            layers.add(shape[0])
            if shape[0] not in args.signal_layers:
                wrong_layer.append(f"{name} on {shape[0]}")
        if not on:
            off_edge.append(name)
        edges |= on
        for shape in pin["shapes"]:
            along = (shape[2], shape[4]) if on & {"west", "east"} else (shape[1], shape[3])
            low, high = min(low, along[0]), max(high, along[1])
    span = f"{low:.2f} to {high:.2f}" if low <= high else "-"
    print(f"{group:34} {len(members):>5}  {'/'.join(sorted(edges)) or 'none':12} {span:22} {' '.join(sorted(layers))}")
verdict(not off_edge, "every signal pin touches the outline" + listed(off_edge))
verdict(not wrong_layer, f"signal pins only on {' '.join(args.signal_layers)}" + listed(wrong_layer))

# the specification's edges, with marks from the placed macros
marks = placed_extents(args.layout, args.macro_lefs) if args.layout else {}


def position(mark, edge):
    length = height if edge in ("west", "east") else width
    scaled = re.fullmatch(r"([\d.]+)\*(\S+)", mark)
    if scaled:
        return float(scaled.group(1)) * position(scaled.group(2), edge)
    if mark == "middle":
        return length / 2
    if mark == "end":
        return length
    if mark in marks:
        return marks[mark]
    try:
        return float(mark)
    except ValueError:
        sys.exit(f"unknown mark {mark}; known: middle, end, {' '.join(sorted(marks))}")


for patterns, edge, start, end in args.edge:
    start, end = position(start, edge), position(end, edge)
    matched = [name for name in signals if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns.split())]
    wrong = []
    for name in matched:
        for shape in signals[name]["shapes"]:
            along = (shape[2], shape[4]) if edge in ("west", "east") else (shape[1], shape[3])
            if edge not in edge_of(shape, width, height) or along[0] < start or along[1] > end:
                wrong.append(name)
                break
    verdict(matched and not wrong,
            f"{len(matched)} pins of '{patterns}' on the {edge} edge between {start:.2f} and {end:.2f} um" + listed(wrong))

# supply pins
for use in ("POWER", "GROUND"):
    named = [name for name, pin in supplies.items() if pin["use"] == use]
    layers = sorted({shape[0] for name in named for shape in supplies[name]["shapes"]})
    count = sum(len(supplies[name]["shapes"]) for name in named)
    verdict(named and count and set(layers) <= set(args.supply_layers),
            f"{use.lower()} pins {' '.join(named) or 'none'}: {count} rectangles on {' '.join(layers) or 'no layer'}, "
            f"allowed {' '.join(args.supply_layers)}")

# obstructions by layer, as a share of the outline
outline = width * height
by_layer = {}
for shape in obstructions:
    by_layer.setdefault(shape[0], []).append(shape[1:])
for layer in sorted(set(by_layer) | set(args.blocked) | set(args.free)):
    share = covered(by_layer.get(layer, [])) / outline
    if layer in args.blocked:
        verdict(share >= 0.9999, f"obstruction on {layer} covers {100 * share:.2f}% of the outline")
    elif layer in args.free:
        pinned = sorted(name for name, pin in pins.items() if any(shape[0] == layer for shape in pin["shapes"]))
        verdict(share == 0 and not pinned, f"{layer} free: obstruction {100 * share:.2f}% of the outline, {len(pinned)} pins" + listed(pinned))
    else:
        print(f"note: obstruction on {layer} covers {100 * share:.2f}% of the outline")

print(f"{'FAIL' if failures else 'pass'}  {args.macro} LEF: {failures} failures")
sys.exit(1 if failures else 0)
