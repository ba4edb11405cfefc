#!/usr/bin/env python3
import argparse
import hashlib
import random
import re
import sys

from netlist import Netlist, lef_directions

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp)")
PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antennanp")
TIES = ("sg13g2_tiehi", "sg13g2_tielo")
PATTERNS = 32768
MASK = (1 << PATTERNS) - 1


def kind(master):
    if not master.startswith("sg13g2_"):
        return "block"
    if master in TIES:
        return "tie"
    if SEQUENTIAL.match(master):
        return "register"
    if master.startswith(PHYSICAL):
        return "physical"
    return "logic"


def named_tie(instance, master):
    # ties that the RTL instantiates keep their hierarchical names, and set
    # values that a later revision changes in metal, so they count as inputs
    return master in TIES and not instance.startswith("_")


def liberty_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell:
            text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            text = re.sub(r"\b0\b", "0", text)
            text = re.sub(r"\b1\b", "MASK", text)
            functions[cell][pin] = compile(text, f"{cell}.{pin}", "eval")
    return functions


class Simulator:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.values = {}

    def source(self, key):
        seed = int(hashlib.sha1(key.encode()).hexdigest()[:16], 16)
        return random.Random(seed).getrandbits(PATTERNS)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            if driver[0] == "port":
                self.values[current] = self.source(f"port {driver[1]}")
                stack.pop()
                continue
            instance, pin = driver
            master, pins = self.netlist.instances[instance]
            cell = kind(master)
            if cell in ("register", "block") or named_tie(instance, master):
                self.values[current] = self.source(f"cell {instance} {pin}")
                stack.pop()
                continue
            inputs = {name: other for name, other in pins.items() if self.netlist.direction(master, name) != "output"}
            missing = [other for other in inputs.values() if other not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {name: self.values[other] for name, other in inputs.items()}
            scope["MASK"] = MASK
            self.values[current] = eval(self.functions[master][pin], {}, scope) & MASK
            stack.pop()
        return self.values[net]

    def endpoints(self):
        netlist = self.netlist
        result = {}
        for instance, (master, pins) in netlist.instances.items():
            if kind(master) not in ("register", "block"):
                continue
            for pin, net in pins.items():
                if netlist.direction(master, pin) != "output":
                    result[(instance, pin)] = net
        for port, direction in netlist.ports.items():
            if direction == "output":
                result[("port", port)] = port
        return result


def fanin_cone(netlist, nets):
    """Cells of the cone behind nets, up to registers, blocks, ports and named ties."""
    cells = []
    boundary = set()
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            boundary.add(net)
            continue
        instance, pin = driver
        master, pins = netlist.instances[instance]
        if kind(master) in ("register", "block"):
            boundary.add(net)
            continue
        if instance not in cells:
            cells.append(instance)
        for name, other in pins.items():
            if netlist.direction(master, name) != "output":
                stack.append(other)
    return cells, boundary


def read_points(path):
    points = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "output" and len(words) == 2:
            points.append(("port", words[1]))
        elif words[0] in ("register", "box") and len(words) == 3:
            points.append((words[1].replace("[", "\\[").replace("]", "\\]"), words[2]))
        else:
            raise ValueError(f"{path}: unknown line '{line.strip()}'")
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesis netlist of the frozen release")
    parser.add_argument("--new", required=True, help="synthesis netlist of the new release")
    parser.add_argument("--routed", required=True, help="routed netlist of the frozen release")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--points", help="changed points from the comparison of both netlists, in place of the random values")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    functions = liberty_functions(args.liberty)
    frozen = Netlist(args.frozen, directions)
    new = Netlist(args.new, directions)
    routed = Netlist(args.routed, directions)

    # endpoints whose function differs
    frozen_sim = Simulator(frozen, functions)
    new_sim = Simulator(new, functions)
    frozen_ends = frozen_sim.endpoints()
    new_ends = new_sim.endpoints()
    if set(frozen_ends) != set(new_ends):
        for key in sorted(set(frozen_ends) ^ set(new_ends)):
            print("FAIL  endpoint in one netlist only:", *key)
        return 1
    if args.points:
        changed = sorted(read_points(args.points))
        for key in changed:
            if key not in new_ends:
                print("FAIL  changed point is no endpoint:", *key)
                return 1
    else:
        changed = sorted(key for key in new_ends
                         if frozen_sim.value(frozen_ends[key]) != new_sim.value(new_ends[key]))
    print(f"{len(new_ends)} endpoints, {len(changed)} changed")
    if not changed:
        print("FAIL  the new netlist changes no endpoint")
        return 1

    # new cones, with the named ties that nothing reads yet
    cone_cells, boundary = fanin_cone(new, [new_ends[key] for key in changed])
    for instance, (master, pins) in new.instances.items():
        if named_tie(instance, master) and instance not in cone_cells and instance not in routed.instances:
            cone_cells.append(instance)

    def routed_net(net):
        driver = new.drivers.get(net)
        if driver is None:
            raise ValueError(f"undriven boundary net {net}")
        if driver[0] == "port":
            return driver[1]
        instance, pin = driver
        if instance not in routed.instances:
            raise ValueError(f"boundary cell {instance} is not in the routed netlist")
        return routed.instances[instance][1][pin]

    # generated names get a prefix, since the routed netlist has its own;
    # names from the RTL stay
    def new_name(name):
        if name.startswith("_") or name in routed.instances or name in routed.drivers or name in routed.loads:
            return args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")
        return name

    net_names = {}
    for net in boundary:
        net_names[net] = routed_net(net)

    lines = []
    for key in changed:
        instance, pin = key
        if instance == "port":
            print(f"FAIL  output port {pin} changes, which the patch does not handle")
            return 1
        if instance not in routed.instances or pin not in routed.instances[instance][1]:
            print(f"FAIL  {instance}/{pin} is not in the routed netlist")
            return 1
        lines.append(f"endpoint {instance} {pin}")

    added_nets = set()
    for instance in cone_cells:
        master, pins = new.instances[instance]
        lines.append(f"cell {new_name(instance)} {master}")
        for pin, net in pins.items():
            if net not in net_names:
                net_names[net] = new_name(net)
                added_nets.add(net_names[net])
    for net in sorted(added_nets):
        lines.append(f"net {net}")
    for instance in cone_cells:
        master, pins = new.instances[instance]
        for pin, net in sorted(pins.items()):
            lines.append(f"connect {new_name(instance)} {pin} {net_names[net]}")
    for instance, pin in changed:
        lines.append(f"reconnect {instance} {pin} {net_names[new_ends[(instance, pin)]]}")

    # routed cells that drive nothing once the endpoints are moved
    moved = {(instance, pin) for instance, pin in changed}
    dead = set()
    candidates = [routed.instances[instance][1][pin] for instance, pin in changed]
    while candidates:
        net = candidates.pop()
        driver = routed.drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        instance, pin = driver
        master, pins = routed.instances[instance]
        if instance in dead or kind(master) not in ("logic", "tie"):
            continue
        outputs = [other for name, other in pins.items() if routed.direction(master, name) == "output"]
        alive = False
        for output in outputs:
            for load in routed.loads.get(output, []):
                if load in moved or load[0] in dead:
                    continue
                if load[0] != "port" and kind(routed.instances[load[0]][0]) == "physical":
                    continue
                alive = True
        if alive:
            continue
        dead.add(instance)
        for name, other in pins.items():
            if routed.direction(master, name) != "output":
                candidates.append(other)
    # diodes left on nets that no cell drives any more
    dead_nets = set()
    for instance in dead:
        master, pins = routed.instances[instance]
        for name, net in pins.items():
            if routed.direction(master, name) == "output":
                dead_nets.add(net)
    diodes = set()
    for net in dead_nets:
        for load in routed.loads.get(net, []):
            if load[0] != "port" and kind(routed.instances[load[0]][0]) == "physical":
                diodes.add(load[0])
    for instance in sorted(dead | diodes):
        lines.append(f"remove {instance} {routed.instances[instance][0]}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{len(cone_cells)} cells added, {len(added_nets)} nets added, "
          f"{len(dead)} cells and {len(diodes)} diodes removed")
    for key in changed:
        print("changed", *key)
    return 0


if __name__ == "__main__":
    sys.exit(main())
