#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|vpa_\w+)\s+(\\\S+|[\w$]+)\s*\(", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def cell_areas(lef_files):
    areas = {}
    outputs = collections.defaultdict(set)
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                areas[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return areas, outputs


def read_netlist(path):
    """Instances as name -> (master, {pin: net}) from a flat netlist."""
    text = open(path).read()
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2).strip()
        if name.startswith("\\"):
            name = name[1:]
        end = text.index(");", match.end())
        pins = {}
        for pin, net in PIN.findall(text[match.end():end + 1]):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            pins[pin] = net
        instances[name] = (master, pins)
    if not instances:
        sys.exit(f"FAIL  no instance read from {path}")
    return instances


def unit_of(name, depth):
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) < 2:
        return "(level)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dfr|dll|dlh|sdf|df)")


def classify(name, master, synth):
    if re.match(r"sg13g2_(fill|decap)", master):
        return None
    if master.startswith("RM_") or master.startswith("vpa_"):
        return "macros"
    if name.startswith("spare_"):
        return "spares"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if master == "sg13g2_antennanp":
        return "antenna diodes"
    if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
        return "clock gates"
    if name in synth:
        return "synthesized"
    if name.startswith("hold") or master.startswith("sg13g2_dlygate"):
        return "hold cells"
    if re.match(r"(route_)?(leaf_)?balance_", name):
        return "clock balance"
    if name.startswith("clkbuf") and "rst" in name or name.startswith("reset_tree"):
        return "reset tree"
    if name.startswith("clkbuf") or name.startswith("clkload") or name.startswith("clock_entry") \
            or "_macro_clock" in name:
        return "clock tree"
    if re.match(r"(input|output)\d+$", name) or name.endswith("_port") or name.startswith("port_buffer"):
        return "port buffers"
    if name.startswith("remap"):
        return "repair restructuring"
    return "repair buffers"


def reset_buffers(cells):
    """Tree buffers whose loads, past other buffers, are reset pins."""
    loads = collections.defaultdict(list)
    outputs = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "GCLK"):
                outputs[name] = net
            else:
                loads[net].append((name, pin))
    resets = set()
    for name, (master, _) in cells.items():
        if not name.startswith("clkbuf") or name not in outputs:
            continue
        nets = [outputs[name]]
        ends = set()
        while nets and len(ends) < 4:
            net = nets.pop()
            for load, pin in loads[net]:
                if cells[load][0].startswith("sg13g2_buf") and load in outputs:
                    nets.append(outputs[load])
                else:
                    ends.add(pin)
        if "RESET_B" in ends:
            resets.add(name)
    return resets


def measure(path, synth, unit, areas, depth):
    totals = collections.Counter()
    counts = collections.Counter()
    by_unit = collections.Counter()
    cells = read_netlist(path)
    resets = reset_buffers(cells)
    for name, (master, _) in cells.items():
        if master not in areas:
            sys.exit(f"FAIL  no LEF size for {master}")
        kind = classify(name, master, synth)
        if kind is None:
            continue
        if kind == "clock tree" and name in resets:
            kind = "reset tree"
        area = areas[master]
        if kind == "synthesized":
            base = synth[name][0]
            sequential = SEQUENTIAL.match(base) is not None
            part = "sequential" if sequential else "combinational"
            by_unit[(part, unit.get(name, "(unattributed)"))] += areas[base]
            totals[part] += areas[base]
            counts[part] += 1
            extra = area - areas[base]
            if sequential and master.startswith("sg13g2_sdf") and not base.startswith("sg13g2_sdf"):
                scan = areas[re.sub(r"_\d+$", "_1", master)] - areas[base]
                totals["scan muxing"] += scan
                extra -= scan
            if extra:
                totals["upsizing"] += extra
            continue
        totals[kind] += area
        counts[kind] += 1
    return totals, counts, by_unit


ORDER = ["sequential", "combinational", "scan muxing", "upsizing", "clock gates", "clock tree", "clock balance",
         "reset tree", "port buffers", "repair buffers", "repair restructuring", "hold cells", "tie cells",
         "spares", "antenna diodes"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stages", nargs="+", help="netlist of each stage, or LABEL=NETLIST, in the order of the flow")
    parser.add_argument("--synth", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--core", type=float, help="area that utilization is taken over, um2")
    parser.add_argument("--macros", type=float, default=0.0, help="macro area counted in utilization, um2")
    args = parser.parse_args()

    areas, outputs = cell_areas(args.lef)
    synth = read_netlist(args.synth)
    missing = sorted({master for master, _ in synth.values() if master not in areas})
    if missing:
        sys.exit(f"FAIL  no LEF size for {', '.join(missing)}")

    # synthesized logic: each combinational cell goes to the unit of the
    # registers that it feeds, found backwards from every register
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in synth.items():
        for pin, net in pins.items():
            if pin in outputs[master]:
                drivers[net] = name
            else:
                loads[name].append(net)
    unit = {}
    frontier = []
    for name, (master, _) in synth.items():
        if SEQUENTIAL.match(master) or master.startswith("sg13g2_slgcp"):
            unit[name] = unit_of(name, args.depth)
            frontier.append(name)
    while frontier:
        following = []
        for name in frontier:
            for net in loads[name]:
                source = drivers.get(net)
                if source and source not in unit:
                    unit[source] = unit[name]
                    following.append(source)
        frontier = following

    stages = [("synthesis", args.synth)]
    for stage in args.stages:
        if "=" in stage:
            stages.append(tuple(stage.split("=", 1)))
        else:
            stages.append((re.sub(r"^\d+_", "", os.path.basename(stage)[:-2]), stage))
    results = [measure(path, synth, unit, areas, args.depth) for _, path in stages]
    for totals, _, _ in results:
        unknown = set(totals) - set(ORDER) - {"macros"}
        if unknown:
            sys.exit(f"FAIL  unordered classes {unknown}")

    labels = [label for label, _ in stages]
    print(f"{'class':22s}" + "".join(f" {label[:13]:>13s}" for label in labels) + f" {'cells':>7s}")
    for key in ORDER:
        if any(key in totals for totals, _, _ in results):
            print(f"{key:22s}" + "".join(f" {totals[key]:13.1f}" for totals, _, _ in results)
                  + f" {results[-1][1][key]:7d}")
    sums = [sum(totals[key] for key in ORDER) for totals, _, _ in results]
    print(f"{'standard cells':22s}" + "".join(f" {value:13.1f}" for value in sums)
          + f" {sum(results[-1][1][key] for key in ORDER):7d}")
    print(f"{'added by the stage':22s}" + "".join(f" {value - before:13.1f}" for before, value in zip([sums[0]] + sums, sums)))
    if args.core:
        print(f"{'utilization':22s}" + "".join(f" {100 * (value + args.macros) / args.core:12.2f}%" for value in sums))
    print()
    print(f"{'part':14s} {'unit':40s} {'synthesis':>11s} {labels[-1][:11]:>11s}")
    first, last = results[0][2], results[-1][2]
    for key in sorted(set(first) | set(last), key=lambda item: (item[0], -first[item])):
        print(f"{key[0]:14s} {key[1]:40s} {first[key]:11.1f} {last[key]:11.1f}")


if __name__ == "__main__":
    main()
