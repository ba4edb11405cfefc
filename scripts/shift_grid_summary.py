#!/usr/bin/env python3
import argparse
import os
import re
import sys

RAILS = ["VDD", "VSS"]


def read(path):
    if not os.path.isfile(path):
        return None
    return open(path).read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "SHARE"))
    parser.add_argument("--limit", type=float, required=True)
    options = parser.parse_args()

    figures = over = absent = 0
    drops = {rail: [] for rail in RAILS}

    def judge(value, limit, text):
        nonlocal figures, over
        figures += 1
        over += value > limit
        print(f"  {'FAIL' if value > limit else 'pass'}  {text}")

    def missing(text):
        nonlocal absent
        absent += 1
        print(f"  FAIL  {text}")

    for level, share in options.level:
        share = float(share)
        report_path = os.path.join(options.folder, f"{level}.txt")
        current_path = os.path.join(options.folder, f"{level}.current.txt")
        report = read(report_path)
        if report is None:
            print(f"{level}")
            missing(f"no report {report_path}")
            continue

        power = re.search(rf"^{level} shift power ([0-9.]+) W", report, re.M)
        print(f"{level}, shift power {float(power.group(1)) * 1e3:.3f} mW" if power else f"{level}")
        if not power:
            missing(f"no shift power in {report_path}")

        for rail in RAILS:
            found = re.search(rf"^{level} {rail} drop ([0-9.]+) %", report, re.M)
            if not found:
                missing(f"no {rail} drop in {report_path}")
                continue
            drop = float(found.group(1))
            drops[rail].append(drop)
            judge(drop, share, f"{rail} drop {drop:.3f}%, share {share:g}%")

        checked = read(current_path) or ""
        found = re.search(rf"^(?:pass|FAIL)  {level}: worst current density ratio ([0-9.]+) \((.*)\)$", checked, re.M)
        if found:
            ratio = float(found.group(1))
            judge(ratio, 1.0, f"current density ratio {ratio:.3f}, limit 1.0 ({found.group(2)})")
        else:
            missing(f"no current density ratio in {current_path}")

    print("both levels")
    for rail in RAILS:
        values = drops[rail]
        if len(values) != len(options.level):
            missing(f"{rail} drop read at {len(values)} of {len(options.level)} levels")
            continue
        total = sum(values)
        judge(total, options.limit,
              f"{rail} drop {' + '.join(f'{value:.3f}' for value in values)} = {total:.3f}%, limit {options.limit:g}%")

    if over or absent:
        print(f"FAIL  shift grid: {over} of {figures} figures over their limits, {absent} missing")
        return 1
    print(f"pass  shift grid: {figures} figures within their limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
