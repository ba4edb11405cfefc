#!/usr/bin/env python3
"""Copy a flat Verilog netlist in which the named output ports become plain wires."""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py NETLIST OUTPUT PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    removed = set()
    lines = []
    for line in open(source):
        name = line.strip().rstrip(",;")
        declaration = re.match(r"(\s*)output(\s+(?:\[[^]]*\]\s*)?)(\S+)\s*;", line)
        if name in ports:
            removed.add(name)
            continue
        if declaration and declaration.group(3) in ports:
            line = f"{declaration.group(1)}wire{declaration.group(2)}{declaration.group(3)};\n"
        lines.append(line)
    missing = ports - removed
    if missing:
        sys.exit(f"remove_ports.py: no port {' '.join(sorted(missing))} in {source}")
    result = "".join(lines)
    # the port list may now end in a comma
    result = re.sub(r",(\s*\);)", r"\1", result, count=1)
    open(target, "w").write(result)


if __name__ == "__main__":
    main()
