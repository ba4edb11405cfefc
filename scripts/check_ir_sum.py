"""Static IR drops of the levels, added rail by rail, against one limit.

Each level's drops come from its newest sign-off run whose ir check measured
every rail, else from the layout tool's analysis in build/checks/ir/. With
--signoff LEVEL it only tells, by its exit code, whether such a run exists.
"""
import argparse
import glob
import json
import os
import re
import sys


def signoff_drops(level):
    runs = []
    for path in [path for pattern in options.runs for path in glob.glob(pattern)]:
        record = json.load(open(path))
        check = record.get("checks", {}).get("ir", {})
        if record.get("top") != level or check.get("status") not in ("pass", "fail"):
            continue
        drops = {}
        for item in check.get("items", []):
            found = re.match(r"drop/(\S+)$", item.get("name", ""))
            value = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
            if found and value:
                drops[found.group(1)] = float(value.group(1))
        if drops:
            runs.append((os.path.getmtime(path), os.path.dirname(path), drops))
    return max(runs) if runs else None


def layout_drops(path):
    drops = {}
    for line in open(path):
        found = re.match(r"\S+ (\S+) drop ([0-9.]+) %", line)
        if found:
            drops[found.group(1)] = float(found.group(2))
        elif " drop " in line:
            sys.exit(f"FAIL  {path}: line not understood: {line.strip()}")
    return drops


parser = argparse.ArgumentParser()
parser.add_argument("--signoff")
parser.add_argument("--levels", nargs="+")
parser.add_argument("--runs", nargs="+", default=["build/signoff/*/report.json"])
parser.add_argument("--reports", default="build/checks/ir")
parser.add_argument("--limit", type=float)
options = parser.parse_args()

if options.signoff:
    sys.exit(0 if signoff_drops(options.signoff) else 3)

total = {}
for level in options.levels:
    run = signoff_drops(level)
    path = os.path.join(options.reports, f"{level}.txt")
    if run:
        _, folder, drops = run
        print(f"{level}: from the sign-off run in {folder}")
    elif os.path.exists(path):
        drops = layout_drops(path)
        print(f"{level}: from the layout tool's analysis, since no sign-off run measured it")
        for line in open(path):
            if " power " in line:
                print(f"  {line.strip()}")
    else:
        sys.exit(f"FAIL  {level}: no sign-off run and no layout analysis ({path})")
    if not drops:
        sys.exit(f"FAIL  {level}: no drop was read")
    for rail, value in sorted(drops.items()):
        print(f"  {rail} {value:.3f}%")
        total.setdefault(rail, []).append(value)

failures = 0
for rail, values in sorted(total.items()):
    if len(values) != len(options.levels):
        print(f"FAIL  {rail} is measured at {len(values)} of {len(options.levels)} levels")
        failures += 1
        continue
    verdict = "pass" if sum(values) <= options.limit else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict}  {rail}: {' + '.join(f'{value:.3f}' for value in values)} = {sum(values):.3f}%, limit {options.limit:g}%")
sys.exit(1 if failures else 0)
