"""Share of standard-cell area that hold repair added to a level.

Hold repair names its cells hold<N>. With --before, the cells that are new
since that database are listed by the stem of their names, so that a repair
step with other names shows up too.
"""
import argparse
import collections
import os
import re
import sys


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "area": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return masters


def read_components(path):
    text = open(path).read()
    found = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not found:
        sys.exit(f"FAIL  {path} has no COMPONENTS section")
    components = {}
    for statement in found.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            sys.exit(f"FAIL  {path}: component not understood: {statement.strip()[:80]}")
        components[words[1]] = words[2]
    if len(components) != int(found.group(1)):
        sys.exit(f"FAIL  {path} declares {found.group(1)} components and holds {len(components)}")
    return components


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--def", dest="design", required=True)
parser.add_argument("--before")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--limit", type=float, required=True)
options = parser.parse_args()

for path in [options.design, options.before] + options.lef:
    if path and not os.path.exists(path):
        sys.exit(f"FAIL  {options.level}: {path} does not exist")
masters = read_lef(options.lef)
components = read_components(options.design)


def standard_cell(master):
    if master not in masters or masters[master]["area"] is None:
        sys.exit(f"FAIL  {options.design}: no LEF size for {master}")
    kind = masters[master]["class"]
    return kind.startswith("CORE") and "SPACER" not in kind and "WELLTAP" not in kind


cell_area = 0.0
hold_area = 0.0
hold_cells = 0
for name, master in components.items():
    if not standard_cell(master):
        continue
    area = masters[master]["area"]
    cell_area += area
    if re.fullmatch(r"hold\d+", name):
        hold_area += area
        hold_cells += 1
if cell_area == 0:
    sys.exit(f"FAIL  {options.design} has no standard cells")

if options.before:
    before = read_components(options.before)
    stems = collections.defaultdict(lambda: [0, 0.0])
    for name, master in components.items():
        if name in before or not standard_cell(master):
            continue
        stem = re.match(r"[A-Za-z]*(?:_[A-Za-z]+)*", name.split("/")[-1]).group(0) or name
        stems[stem][0] += 1
        stems[stem][1] += masters[master]["area"]
    for stem, (count, area) in sorted(stems.items(), key=lambda item: -item[1][1]):
        print(f"added since {options.before.split('/')[-1]}: {count:6d} {stem}* cells, {area:10.1f} um2")

share = 100.0 * hold_area / cell_area
verdict = "pass" if share < options.limit else "FAIL"
print(f"{verdict}  {options.level}: {hold_cells} hold cells, {hold_area:.1f} of {cell_area:.1f} um2 of standard cells,"
      f" {share:.2f}%, limit under {options.limit:g}%")
sys.exit(0 if verdict == "pass" else 1)
