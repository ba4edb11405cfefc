"""Scan chains of the top as the SoC's tester sees them: each scan_in bit with
its clock, the level whose registers it holds, and its length."""
import json
import re
import sys

top_file, netlist, part, part_file = sys.argv[1:5]
rows = []
for chain in json.load(open(top_file))["chains"]:
    bit = int(re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"]).group(1))
    rows.append((bit, chain["clock"], "top", chain["length"]))
own = len(rows)
copies = sorted(set(re.findall(rf"^\s*{part}\s+(\S+)\s*\(", open(netlist).read(), re.M)))
part_chains = sorted(json.load(open(part_file))["chains"], key=lambda chain: int(re.sub(r"\D", "", chain["scan_in"])))
if not copies or not part_chains:
    sys.exit(f"no {part} instances in {netlist} or no chains in {part_file}")
for copy in range(len(copies)):
    for index, chain in enumerate(part_chains):
        rows.append((own + copy * len(part_chains) + index, chain["clock"], copies[copy], chain["length"]))
rows.sort()
if [row[0] for row in rows] != list(range(len(rows))):
    sys.exit(f"chain bits {[row[0] for row in rows]} leave gaps")
print(f"{'scan_in, scan_out':18} {'clock':6} {'registers of':12} {'length':>6}")
for bit, clock, level, length in rows:
    print(f"{'[' + str(bit) + ']':18} {clock:6} {level:12} {length:>6}")
longest = max(row[3] for row in rows)
print(f"{len(rows)} chains, the longest {longest} registers, {longest * 40 / 1000:.1f} us at the 25 MHz shift clock")
