"""Copy a netlist with one scan link cut: the flop halfway along the first
chain takes its scan input from a constant 0."""
import json
import re
import sys

netlist, chains_file, out = sys.argv[1:4]
flops = json.load(open(chains_file))["chains"][0]["flops"]
flop = flops[len(flops) // 2]
text = open(netlist).read()

name = re.escape("\\" + flop + " ") if re.search(r"[^A-Za-z0-9_]", flop) else re.escape(flop) + r"\s"
cell = re.search(r"^\s*\w+\s+" + name + r"\s*\((.*?)\);", text, re.M | re.S)
if not cell:
    sys.exit(f"{flop} is not in {netlist}")
pins, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", cell.group(1))
if count != 1:
    sys.exit(f"{flop} has {count} scan inputs")
open(out, "w").write(text[:cell.start(1)] + pins + text[cell.end(1):])
print(f"cut the scan input of {flop}, flop {len(flops) // 2} of {len(flops)} in {chains_file}")
