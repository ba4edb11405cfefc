#!/usr/bin/env python3
"""Replaces each register that only the new netlist has by what it copies.

A register with the master, data, clock and reset of a register that both
netlists have is that register's copy, and its output is tied to that
register's. A register whose data cone reads only the data of such shared
registers, on its own clock and reset, is that cone over their outputs, and
the cone is cloned onto them. Any other added register is an error.
"""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow" / "eco"))
from netlist import Netlist, lef_directions  # noqa: E402

REGISTER = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\n", re.M | re.S)
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp)")
CONTROL_PINS = ("CLK", "RESET_B")


def verilog(name):
    # the reader escapes the brackets of escaped names
    if "\\[" in name or "\\]" in name or "." in name or "$" in name:
        return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "
    return name


def registers(netlist):
    return {name: cell for name, cell in netlist.instances.items() if SEQUENTIAL.match(cell[0]) and "Q" in cell[1]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    shared = {name: cell for name, cell in registers(new).items() if name in old.instances}
    added = {name: cell for name, cell in registers(new).items() if name not in old.instances}
    by_inputs = {}
    for name, (master, pins) in shared.items():
        key = (master, pins.get("D"), *(pins.get(pin) for pin in CONTROL_PINS))
        by_inputs.setdefault(key, name)
    data_of = {}
    for name, (master, pins) in shared.items():
        data_of.setdefault((pins.get("D"), *(pins.get(pin) for pin in CONTROL_PINS)), pins["Q"])

    assigns = []
    clones = []
    wires = []
    copies = 0
    cones = 0
    for name, (master, pins) in sorted(added.items()):
        controls = tuple(pins.get(pin) for pin in CONTROL_PINS)
        source = by_inputs.get((master, pins.get("D"), *controls))
        if source:
            assigns.append((pins["Q"], shared[source][1]["Q"]))
            copies += 1
            continue

        # the data cone back to nets that shared registers load on the same controls
        cone = []
        stops = {}
        pending = [pins["D"]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            output = data_of.get((net, *controls))
            if output:
                stops[net] = output
                continue
            driver = new.drivers.get(net)
            if driver is None or driver[0] == "port":
                sys.exit(f"FAIL  {name}: its data reads {net}, which no shared register loads on its clock and reset")
            cell_master, cell_pins = new.instances[driver[0]]
            if SEQUENTIAL.match(cell_master):
                sys.exit(f"FAIL  {name}: its data cone reaches the register {driver[0]}")
            cone.append(driver[0])
            for pin, pin_net in cell_pins.items():
                if new.direction(cell_master, pin) == "input":
                    pending.append(pin_net)
        suffix = f"_copy_{cones}"
        renamed = {}
        for instance in cone:
            for pin, net in new.instances[instance][1].items():
                if new.direction(new.instances[instance][0], pin) == "output":
                    renamed[net] = f"cone{suffix}_{len(renamed)}"
        for instance in cone:
            cell_master, cell_pins = new.instances[instance]
            connections = ", ".join(f".{pin}({verilog(renamed.get(net, stops.get(net, net)))})" for pin, net in cell_pins.items())
            clones.append((cell_master, f"cone{suffix}_{instance.lstrip('_')}".replace("\\", "").replace("[", "_").replace("]", "_").replace(".", "_").replace("$", "_"), connections))
        wires.extend(renamed.values())
        assigns.append((pins["Q"], renamed.get(pins["D"], stops.get(pins["D"]))))
        cones += 1

    # registers and ports that read an added register through logic
    rewritten = set()
    ports = set()
    pending = [pins["Q"] for _, pins in added.values()]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in new.loads.get(net, []):
            if instance == "port":
                ports.add(pin)
                continue
            cell_master, cell_pins = new.instances[instance]
            if SEQUENTIAL.match(cell_master):
                if instance not in added:
                    rewritten.add(f"{instance}/{pin}")
                continue
            pending.extend(pin_net for out_pin, pin_net in cell_pins.items()
                           if new.direction(cell_master, out_pin) == "output")
    for name, (master, pins) in sorted(added.items()):
        print(f"added {name}")
    print(f"{len(rewritten)} register pins read added registers, {len(ports)} ports do")
    if ports:
        print(f"FAIL  ports read added registers: {' '.join(sorted(ports))}")
        return 1

    text = pathlib.Path(args.new).read_text()
    for match in sorted(REGISTER.finditer(text), key=lambda match: match.start(), reverse=True):
        if match.group(2).strip().lstrip("\\").replace("[", "\\[").replace("]", "\\]") in added or match.group(2).strip() in added:
            text = text[:match.start()] + text[match.end():]
    end = text.rindex("endmodule")
    body = [f"  wire {net};\n" for net in wires]
    for master, instance, connections in clones:
        body.append(f"  {master} {instance} ({connections});\n")
    body.extend(f"  assign {verilog(net)} = {verilog(source)};\n" for net, source in assigns)
    text = text[:end] + "".join(body) + text[end:]
    pathlib.Path(args.out).write_text(text)
    print(f"{len(added)} added registers: {copies} copies of a shared register, {cones} cones over shared registers")
    for pin in sorted(rewritten):
        print(f"rewritten {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
