"""Plusargs of the scan shift harness: +length<i>=N for chain i of a level.

The top's own chains keep the index of their scan_in bit, and the chains of
part c follow them, two for each part in the order of the part's own
indices (scan_in[4+2c+k] is chain k of tile c).
"""
import json
import re
import sys

chains_file = sys.argv[1]
lengths = {}
for chain in json.load(open(chains_file))["chains"]:
    index = int(re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"]).group(1))
    if chain["length"] != len(chain["flops"]):
        sys.exit(f"{chains_file}: {chain['scan_in']} gives length {chain['length']} for {len(chain['flops'])} flops")
    lengths[index] = chain["length"]

if len(sys.argv) > 2:
    netlist, part, part_chains_file = sys.argv[2:5]
    parts = len(re.findall(rf"^\s*{part}\s+\S+\s*\(", open(netlist).read(), re.M))
    part_chains = json.load(open(part_chains_file))["chains"]
    part_lengths = [chain["length"] for chain in sorted(part_chains, key=lambda chain: int(re.sub(r"\D", "", chain["scan_in"])))]
    own = len(lengths)
    for copy in range(parts):
        for index, length in enumerate(part_lengths):
            lengths[own + copy * len(part_lengths) + index] = length

if sorted(lengths) != list(range(len(lengths))):
    sys.exit(f"{chains_file}: chain indices {sorted(lengths)} leave gaps")
print(" ".join(f"+length{index}={length}" for index, length in sorted(lengths.items())))
