#!/usr/bin/env python3
import argparse
import re
import sys

TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
SPARE = re.compile(r"^spare_")


def section(text, name, path):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not found:
        sys.exit(f"tie FAIL  {path} has no {name} section")
    return found.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--fanout", type=int, required=True)
    parser.add_argument("--distance", type=float, required=True, help="longest tie to load, um")
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        sys.exit(f"tie FAIL  {args.def_path} has no UNITS line")
    dbu = float(units.group(1))

    # cells, with the lower left corner of each placed one
    cells = {}
    for statement in section(text, "COMPONENTS", args.def_path).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        cells[words[1]] = (words[2], (int(place.group(1)) / dbu, int(place.group(2)) / dbu) if place else None)
    ties = {name for name, (master, _) in cells.items() if TIE.match(master)}
    if not ties:
        sys.exit(f"tie FAIL  {args.level} has no tie cell")

    # the nets that tie cells drive, and every other pin on them
    driven = {}
    for statement in section(text, "NETS", args.def_path).split(";"):
        head = statement.split("+")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        drivers = [inst for inst, pin in pins if inst in ties and pin in ("L_HI", "L_LO")]
        if drivers:
            name = head.split()[1]
            driven[name] = (drivers, [(inst, pin) for inst, pin in pins if inst not in drivers])

    failures = []
    loads = 0
    farthest = (0.0, "", "")
    for net, (drivers, sinks) in sorted(driven.items()):
        if len(drivers) != 1:
            failures.append(f"net {net} has {len(drivers)} tie cells on it")
            continue
        tie = drivers[0]
        loads += len(sinks)
        if len(sinks) > args.fanout:
            failures.append(f"{tie} drives {len(sinks)} pins on {net}, over the fanout limit of {args.fanout}")
        for inst, pin in sinks:
            if inst == "PIN":
                continue
            master, at = cells.get(inst, ("", None))
            if BUFFER.match(master) and not SPARE.match(inst):
                failures.append(f"{master} {inst} is a buffer on the constant net {net} of {tie}")
            # a macro's pins lie anywhere on it, so only cells count here
            if at and cells[tie][1] and master.startswith("sg13g2_"):
                distance = abs(at[0] - cells[tie][1][0]) + abs(at[1] - cells[tie][1][1])
                if distance > farthest[0]:
                    farthest = (distance, tie, inst)
                if distance > args.distance:
                    failures.append(f"{tie} lies {distance:.1f} um from its load {inst}, over {args.distance} um")

    print(f"tie {args.level}: {len(ties)} tie cells drive {loads} pins on {len(driven)} nets; "
          f"farthest load {farthest[0]:.1f} um ({farthest[1]} to {farthest[2]})")
    for failure in failures[:20]:
        print(f"tie FAIL  {failure}")
    if len(failures) > 20:
        print(f"tie FAIL  and {len(failures) - 20} more")
    print(f"tie {args.level} verdict: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
