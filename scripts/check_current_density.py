#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 20000
SLACK = 1.0
SHOWN = 5
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Unreadable(Exception):
    pass


# technology LEF

def read_limits(path):
    order, kinds, limits = [], {}, {}
    block = layer = None
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if block is None:
            if words[0].upper() in ("PROPERTYDEFINITIONS", "UNITS", "SPACING", "PROPERTY"):
                block = words[0]
            elif words[0].upper() in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                block = words[1]
                if words[0].upper() == "LAYER":
                    layer = block
                    order.append(layer)
            continue
        if words[0] == "END" and words[1:2] == [block]:
            block = layer = None
        elif layer and words[0] == "TYPE":
            kinds[layer] = words[1]
        elif layer and words[0] == "DCCURRENTDENSITY":
            if words[1:2] != ["AVERAGE"] or len(words) < 4 or words[3] != ";":
                raise Unreadable(f"{path}:{number}: only the single-value "
                                 f"DCCURRENTDENSITY AVERAGE form is read: {line.strip()}")
            limits[layer] = float(words[2])
    stack = [name for name in order if kinds.get(name) in ("ROUTING", "CUT")]
    return stack, kinds, limits


def cuts_between(stack, kinds, lower, upper):
    if lower not in stack or upper not in stack:
        raise Unreadable(f"layer {lower if lower not in stack else upper} is not in the technology LEF")
    first, last = sorted((stack.index(lower), stack.index(upper)))
    between = stack[first + 1:last]
    if not between or any(kinds[name] != "CUT" for name in between[::2]) \
            or any(kinds[name] != "ROUTING" for name in between[1::2]):
        raise Unreadable(f"{lower} and {upper} are not joined by a via stack")
    return between[::2], stack[first], stack[last]


# orientations

def turn(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def turn_box(box, orient):
    x0, y0 = turn(box[0], box[1], orient)
    x1, y1 = turn(box[2], box[3], orient)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def place_box(box, orient, at, size=None):
    # a component's placement point is the lower left of its turned outline
    box = turn_box(box, orient)
    if size:
        outline = turn_box((0, 0) + size, orient)
        at = (at[0] - outline[0], at[1] - outline[1])
    return (box[0] + at[0], box[1] + at[1], box[2] + at[0], box[3] + at[1])


def polygon_slabs(points):
    # rectilinear polygons are cut into horizontal slabs, which can only understate a width
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    levels = sorted({y for _, y in points})
    slabs = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges
                           if a[0] == b[0] and min(a[1], b[1]) < middle < max(a[1], b[1]))
        for left, right in zip(crossings[::2], crossings[1::2]):
            slabs.append((left, low, right, high))
    return slabs


# spatial index

class Index:
    def __init__(self):
        self.cells = {}

    def add(self, box, item):
        for bx in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for by in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                self.cells.setdefault((bx, by), []).append(item)

    def near(self, x0, y0, x1, y1):
        found = {}
        for bx in range(int(min(x0, x1) // BUCKET), int(max(x0, x1) // BUCKET) + 1):
            for by in range(int(min(y0, y1) // BUCKET), int(max(y0, y1) // BUCKET) + 1):
                for item in self.cells.get((bx, by), ()):
                    found[id(item)] = item
        return found.values()


def inside(box, x, y):
    return box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK


# DEF

def statements(path, wanted):
    section, words = None, []
    for number, line in enumerate(open(path), 1):
        head = line.split(None, 1)[0] if line.strip() else ""
        if section is None:
            if head in wanted:
                section = head
                first = number
            elif head == "UNITS":
                yield "UNITS", line.split(), number
            continue
        if head == "END" and line.split()[1:2] == [section]:
            if words:
                raise Unreadable(f"{path}:{number}: statement left open in {section}")
            section = None
            continue
        if not words and head != "-":
            if head and number != first:
                raise Unreadable(f"{path}:{number}: line not understood: {line.strip()}")
            continue
        words.extend(line.split())
        if words[-1] == ";":
            yield section, words[:-1], number
            words = []
    if section:
        raise Unreadable(f"{path}: {section} is not closed")


def read_via(words, kinds):
    via = {"name": words[1], "cuts": {}, "metal": {}}
    index = 2
    rule = {}
    while index < len(words):
        if words[index] != "+":
            raise Unreadable(f"via {via['name']}: unexpected '{words[index]}'")
        key = words[index + 1]
        index += 2
        if key in ("RECT", "POLYGON"):
            layer = words[index]
            index += 1
            if words[index] == "+" and words[index + 1] == "MASK":
                index += 3
            points = []
            while index < len(words) and words[index] == "(":
                points.append((float(words[index + 1]), float(words[index + 2])))
                index += 4
            if key == "RECT":
                boxes = [(min(points[0][0], points[1][0]), min(points[0][1], points[1][1]),
                          max(points[0][0], points[1][0]), max(points[0][1], points[1][1]))]
            else:
                boxes = polygon_slabs(points)
            if kinds.get(layer) == "CUT":
                via["cuts"][layer] = via["cuts"].get(layer, 0) + 1
            else:
                via["metal"].setdefault(layer, []).extend(boxes)
        else:
            values = []
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            rule[key] = values
    if "PATTERN" in rule:
        raise Unreadable(f"via {via['name']}: PATTERN cut arrays are not read")
    if "LAYERS" in rule:
        bottom, cut, top = rule["LAYERS"]
        rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
        width, height = (float(value) for value in rule["CUTSIZE"])
        space_x, space_y = (float(value) for value in rule["CUTSPACING"])
        ends = [float(value) for value in rule["ENCLOSURE"]]
        origin = [float(value) for value in rule.get("ORIGIN", ["0", "0"])]
        shift = [float(value) for value in rule.get("OFFSET", ["0"] * 4)]
        half_x = (columns * width + (columns - 1) * space_x) / 2
        half_y = (rows * height + (rows - 1) * space_y) / 2
        for layer, (ex, ey), (dx, dy) in ((bottom, ends[0:2], shift[0:2]), (top, ends[2:4], shift[2:4])):
            x, y = origin[0] + dx, origin[1] + dy
            via["metal"].setdefault(layer, []).append(
                (x - half_x - ex, y - half_y - ey, x + half_x + ex, y + half_y + ey))
        via["cuts"][cut] = rows * columns
    if len(via["cuts"]) != 1:
        raise Unreadable(f"via {via['name']}: {len(via['cuts'])} cut layers")
    via["metal"] = {layer: (min(box[0] for box in boxes), min(box[1] for box in boxes),
                            max(box[2] for box in boxes), max(box[3] for box in boxes))
                    for layer, boxes in via["metal"].items()}
    return via


def point(words, index, last):
    if words[index + 3] == ")":
        values, index = words[index + 1:index + 3], index + 4
        extension = 0.0
    else:
        values, index = words[index + 1:index + 3], index + 5
        extension = float(words[index - 2])
    x = last[0] if values[0] == "*" else float(values[0])
    y = last[1] if values[1] == "*" else float(values[1])
    return (x, y), extension, index


class Grid:
    def __init__(self):
        self.wires = {}
        self.vias = {}
        self.pins = {}
        self.macro_pins = {}

    def add_wire(self, layer, box):
        self.wires.setdefault(layer, Index()).add(box, box)

    def add_via(self, via, x, y, orient="N"):
        placed = {layer: place_box(box, orient, (x, y)) for layer, box in via["metal"].items()}
        (cut, cuts), = via["cuts"].items()
        record = (placed, cuts, via["name"], x, y)
        for box in placed.values():
            self.vias.setdefault(cut, Index()).add(box, record)


def read_net(words, vias, grid):
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    width, layer, last, extension = 0, None, None, 0.0
    while index < len(words):
        word = words[index]
        if word == "+":
            key = words[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if key == "SHIELD":
                    index += 1
                layer, width, last = words[index], float(words[index + 1]), None
                index += 2
            elif key in ("SHAPE", "MASK", "USE", "SOURCE", "WEIGHT", "PATTERN", "VOLTAGE",
                         "ESTCAP", "ORIGINAL", "FIXEDBUMP"):
                index += 1
            elif key == "RECT":
                box = [float(words[index + step]) for step in (2, 3, 6, 7)]
                grid.add_wire(words[index], (min(box[0], box[2]), min(box[1], box[3]),
                                             max(box[0], box[2]), max(box[1], box[3])))
                index += 9
            elif key == "POLYGON":
                target, index, points = words[index], index + 1, []
                while index < len(words) and words[index] == "(":
                    found, _, index = point(words, index, points[-1] if points else None)
                    points.append(found)
                for box in polygon_slabs(points):
                    grid.add_wire(target, box)
            elif key == "VIA":
                name, index = words[index], index + 1
                orient = "N"
                if words[index] in ORIENTATIONS:
                    orient, index = words[index], index + 1
                while index < len(words) and words[index] == "(":
                    found, _, index = point(words, index, None)
                    grid.add_via(vias[name], *found, orient)
            elif key == "PROPERTY":
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                raise Unreadable(f"keyword + {key} is not read")
        elif word == "NEW":
            layer, width, last = words[index + 1], float(words[index + 2]), None
            index += 3
        elif word == "MASK":
            index += 2
        elif word == "(":
            found, stretch, index = point(words, index, last)
            if last is not None and width > 0:
                if found[0] != last[0] and found[1] != last[1]:
                    raise Unreadable(f"diagonal {layer} wire at {last}")
                grid.add_wire(layer, wire_box(last, extension, found, stretch, width / 2))
            last, extension = found, stretch
        else:
            if word not in vias:
                raise Unreadable(f"via {word} is not in VIAS")
            if last is None:
                raise Unreadable(f"via {word} has no place")
            count, step = (1, 1), (0.0, 0.0)
            if words[index + 1:index + 2] == ["DO"]:
                count = (int(words[index + 2]), int(words[index + 4]))
                step = (float(words[index + 6]), float(words[index + 7]))
                index += 7
            for column in range(count[0]):
                for row in range(count[1]):
                    grid.add_via(vias[word], last[0] + column * step[0], last[1] + row * step[1])
            index += 1
    return connections


def wire_box(start, start_extension, end, end_extension, half):
    if start[1] == end[1]:
        if start[0] > end[0]:
            start, start_extension, end, end_extension = end, end_extension, start, start_extension
        return (start[0] - start_extension, start[1] - half, end[0] + end_extension, end[1] + half)
    if start[1] > end[1]:
        start, start_extension, end, end_extension = end, end_extension, start, start_extension
    return (start[0] - half, start[1] - start_extension, end[0] + half, end[1] + end_extension)


def read_def(path, nets, kinds, macros):
    vias, grids, units, places, connections = {}, {net: Grid() for net in nets}, None, [], {}
    for section, words, number in statements(path, ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")):
        try:
            if section == "UNITS":
                units = float(words[3])
            elif section == "VIAS":
                vias[words[1]] = read_via(words, kinds)
            elif section == "COMPONENTS":
                if words[2] in macros:
                    found = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", " ".join(words))
                    places.append((words[1], words[2], float(found.group(1)), float(found.group(2)),
                                   found.group(3)))
            elif section == "PINS":
                read_pin(words, grids)
            elif section == "SPECIALNETS" and words[1] in grids:
                connections[words[1]] = read_net(words, vias, grids[words[1]])
        except (IndexError, ValueError, KeyError, AttributeError, TypeError) as error:
            raise Unreadable(f"{path}:{number}: {section} statement not understood ({error!r})")
        except Unreadable as error:
            raise Unreadable(f"{path}:{number}: {error}")
    if units is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    for net in nets:
        if net not in connections:
            raise Unreadable(f"{path}: {net} is not in SPECIALNETS")
        for instance, master, x, y, orient in places:
            macro = macros[master]
            size = tuple(value * units for value in macro["size"])
            for pin, shapes in macro["pins"].items():
                if ("*", pin) in connections[net] or (instance, pin) in connections[net]:
                    for layer, box in shapes:
                        box = place_box(tuple(value * units for value in box), orient, (x, y), size)
                        grids[net].pins.setdefault(layer, Index()).add(box, (box, macro["class"]))
                        if macro["class"] == "BLOCK":
                            grids[net].macro_pins.setdefault(layer, Index()).add(box, box)
    return units, grids


def read_pin(words, grids):
    text = " ".join(words)
    net = re.search(r"\+ NET (\S+)", text)
    if not net or net.group(1) not in grids:
        return
    for port in re.split(r"\+ PORT", text)[1:] if "+ PORT" in text else [text]:
        shapes = re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)* \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", port)
        if "+ POLYGON" in port or (shapes and not placed):
            raise Unreadable(f"pin shapes of {net.group(1)} not read")
        at = (float(placed.group(1)), float(placed.group(2))) if placed else None
        for layer, *box in shapes:
            x0, y0, x1, y1 = (float(value) for value in box)
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            grids[net.group(1)].add_wire(layer, place_box(box, placed.group(3), at))


# cell and macro LEFs

def read_macros(paths):
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for number, line in enumerate(open(path), 1):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "class": "BLOCK"}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and pin is None:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin, layer = words[1], None
            elif pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and layer and words[0] == "RECT":
                if words[1] == "MASK":
                    words = words[2:]
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                ox, oy = macro["origin"]
                macro["pins"].setdefault(pin, []).append(
                    (layer, (min(x0, x1) + ox, min(y0, y1) + oy, max(x0, x1) + ox, max(y0, y1) + oy)))
            elif pin and words[0] == "POLYGON":
                raise Unreadable(f"{path}:{number}: pin polygons are not read")
    for name, macro in macros.items():
        if macro["size"] is None:
            raise Unreadable(f"macro {name} has no SIZE")
    return macros


# current CSV

def read_currents(path):
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None:
            raise Unreadable(f"{path} is empty")
        if header != HEADER:
            raise Unreadable(f"{path}: header not understood: {','.join(header)}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                yield (row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                       float(row[6]), number)
            except ValueError:
                raise Unreadable(f"{path}:{number}: line not understood: {','.join(row)}")


# matching

def covered_width(index, x0, y0, x1, y1):
    if index is None:
        return None
    if abs(y0 - y1) <= SLACK:
        along, across, start, end = 0, 1, min(x0, x1), max(x0, x1)
    elif abs(x0 - x1) <= SLACK:
        along, across, start, end = 1, 0, min(y0, y1), max(y0, y1)
    else:
        return None
    line = (y0 + y1) / 2 if across == 1 else (x0 + x1) / 2
    spans = []
    for box in index.near(x0, y0, x1, y1):
        if box[across] - SLACK <= line <= box[across + 2] + SLACK \
                and box[along] - SLACK <= end and box[along + 2] + SLACK >= start:
            spans.append((box[along] - SLACK, box[along + 2] + SLACK, box[across + 2] - box[across]))
    if not spans:
        return None
    if end - start <= SLACK:
        return max(width for low, high, width in spans if low <= start and high >= end)
    marks = sorted({start, end} | {value for low, high, _ in spans for value in (low, high)
                                   if start < value < end})
    narrowest = math.inf
    for low, high in zip(marks, marks[1:]):
        middle = (low + high) / 2
        widths = [width for first, last, width in spans if first <= middle <= last]
        if not widths:
            return None
        narrowest = min(narrowest, max(widths))
    return narrowest


def pin_owner(grid, layer, x0, y0, x1, y1):
    # a straight segment with both ends on the grid but no shape along it is a gap, not a pin
    ends = [(x, y, covered_width(grid.wires.get(layer), x, y, x, y) is not None)
            for x, y in ((x0, y0), (x1, y1))]
    if (x0 == x1 or y0 == y1) and all(on for _, _, on in ends):
        return None
    owners = set()
    for x, y, on in ends:
        found = {kind for box, kind in grid.pins[layer].near(x, y, x, y)
                 if inside(box, x, y)} if layer in grid.pins else set()
        if not found and not on:
            return None
        owners |= found
    if not owners:
        return None
    return "BLOCK" if owners == {"BLOCK"} else "CORE"


def matching_vias(index, nodes):
    # The IR model can move either end of a via to the nearest node of its layer, up to a few um
    # away, so a via matches when one end lies on its metal. The other end is checked by on_net.
    if index is None:
        return []
    (x0, y0), (x1, y1) = nodes
    return [record for record in index.near(x0, y0, x1, y1)
            if any(inside(box, x, y) for box in record[0].values() for x, y in nodes)]


def on_net(grid, layer, x, y):
    if covered_width(grid.wires.get(layer), x, y, x, y) is not None:
        return True
    if layer in grid.pins and any(inside(box, x, y) for box, _ in grid.pins[layer].near(x, y, x, y)):
        return True
    return any(layer in record[0] and inside(record[0][layer], x, y)
               for index in grid.vias.values() for record in index.near(x, y, x, y))


def check_net(level, net, path, grid, units, stack, kinds, limits, share):
    worst = {"wire": None, "via": None}
    counts = {"rows": 0, "wire": 0, "via": 0, "CORE": 0, "BLOCK": 0}
    unmatched, missing = [], set()
    macro_worst = (0.0, None, 0.0, 0.0)
    used = set()

    def judge(kind, layer, ratio, x, y, current, amount):
        if worst[kind] is None or ratio > worst[kind][0]:
            worst[kind] = (ratio, layer, x / units, y / units, current, amount)

    for layer0, x0, y0, layer1, x1, y1, current, number in read_currents(path):
        counts["rows"] += 1
        x0, y0, x1, y1 = x0 * units, y0 * units, x1 * units, y1 * units
        amps = abs(current) * 1000
        if layer0 == layer1:
            width = covered_width(grid.wires.get(layer0), x0, y0, x1, y1)
            if width is None:
                owner = pin_owner(grid, layer0, x0, y0, x1, y1)
                if owner:
                    counts[owner] += 1
                    width = covered_width(grid.macro_pins.get(layer0), x0, y0, x1, y1)
                    if owner == "BLOCK" and width and layer0 in limits:
                        ratio = amps / (width / units) / (limits[layer0] * share)
                        if ratio > macro_worst[0]:
                            macro_worst = (ratio, layer0, (x0 + x1) / 2 / units, (y0 + y1) / 2 / units)
                else:
                    unmatched.append((number, f"{layer0} segment ({x0 / units:g}, {y0 / units:g}) to "
                                              f"({x1 / units:g}, {y1 / units:g}) matches no shape of {net}"))
                continue
            if layer0 not in limits:
                missing.add(layer0)
                continue
            counts["wire"] += 1
            density = amps / (width / units)
            judge("wire", layer0, density / (limits[layer0] * share), (x0 + x1) / 2, (y0 + y1) / 2,
                  amps, f"{width / units:g} um wide, limit {limits[layer0]:g} mA/um")
            continue

        cuts, lower, upper = cuts_between(stack, kinds, layer0, layer1)
        counts["via"] += 1
        place = (f"{layer0} ({x0 / units:g}, {y0 / units:g}) and "
                 f"{layer1} ({x1 / units:g}, {y1 / units:g})")
        if not on_net(grid, layer0, x0, y0) or not on_net(grid, layer1, x1, y1):
            unmatched.append((number, f"via between {place} has an end off the metal of {net}"))
            continue
        for cut in cuts:
            found = matching_vias(grid.vias.get(cut), ((x0, y0), (x1, y1)))
            if not found:
                unmatched.append((number, f"via between {place} matches no {cut} via of {net}"))
                break
            if cut not in limits:
                missing.add(cut)
                continue
            fewest = min(found, key=lambda record: record[1])
            used.add(id(fewest))
            judge("via", cut, amps / fewest[1] / (limits[cut] * share), fewest[3], fewest[4], amps,
                  f"{fewest[1]} cuts of {fewest[2]}, limit {limits[cut]:g} mA per cut")

    if counts["rows"] == 0:
        raise Unreadable(f"{path} holds no rows")
    print(f"{level} {net}: {counts['rows']} rows read, {counts['wire']} wire segments "
          f"and {counts['via']} vias checked")
    for kind in ("wire", "via"):
        if worst[kind]:
            ratio, layer, x, y, amps, detail = worst[kind]
            print(f"  worst {kind + 's':5} {ratio:.3f} on {layer} at ({x:.3f}, {y:.3f}): "
                  f"{amps:.4g} mA, {detail}")
    placed = {id(record) for index in grid.vias.values() for items in index.cells.values()
              for record in items}
    if len(placed) > len(used):
        print(f"note: {net} {len(placed) - len(used)} of the {len(placed)} vias in the DEF "
              f"carry no row of the IR model")
    if counts["CORE"]:
        print(f"note: {net} {counts['CORE']} segments run from the rails into the power pins "
              f"of standard cells and are not checked, because that metal belongs to the cells")
    if counts["BLOCK"]:
        print(f"note: {net} {counts['BLOCK']} segments lie on the power pins of macros "
              f"and are not checked, because that metal belongs to the macros "
              f"(their worst ratio is {macro_worst[0]:.3f} on {macro_worst[1]} "
              f"at {macro_worst[2]:.3f}, {macro_worst[3]:.3f})")
    if missing:
        raise Unreadable(f"{net}: current flows on {', '.join(sorted(missing))} "
                         f"with no DCCURRENTDENSITY in the technology LEF")
    if unmatched:
        for number, text in unmatched[:SHOWN]:
            print(f"  {path}:{number}: {text}")
        raise Unreadable(f"{net}: {len(unmatched)} of {counts['rows']} rows match "
                         f"no shape of the net in the DEF")
    return [value for value in worst.values() if value]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--cell-lef", nargs="*", default=[])
    parser.add_argument("--limit-share", type=float, default=1.0)
    options = parser.parse_args()

    try:
        for path in [options.layout, options.lef] + options.cell_lef:
            if not os.path.exists(path):
                raise Unreadable(f"{path} is missing")
        stack, kinds, limits = read_limits(options.lef)
        macros = read_macros(options.cell_lef)
        units, grids = read_def(options.layout, options.nets, kinds, macros)
        worst = []
        for net in options.nets:
            path = os.path.join(options.run, "ir", f"{net}.current.csv")
            worst += check_net(options.level, net, path, grids[net], units, stack, kinds, limits,
                               options.limit_share)
    except Unreadable as error:
        print(f"FAIL  {options.level}: {error}")
        return 2

    if not worst:
        print(f"FAIL  {options.level}: no wire or via was checked")
        return 2
    ratio, layer, x, y, _, _ = max(worst)
    verdict = "FAIL" if ratio > 1.0 else "pass"
    print(f"{verdict}  {options.level}: worst current density ratio {ratio:.3f} "
          f"({layer} at {x:.3f}, {y:.3f})")
    return 1 if ratio > 1.0 else 0


if __name__ == "__main__":
    sys.exit(main())
