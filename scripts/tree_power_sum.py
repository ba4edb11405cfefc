#!/usr/bin/env python3
import json
import pathlib
import sys

GROUPS = ["tree", "gate", "register", "sram", "rest"]


def main():
    folder = pathlib.Path(sys.argv[1])
    ungated_path = folder / "ungated.txt"
    if not ungated_path.is_file():
        print(f"FAIL  no {ungated_path}")
        return 1
    ungated = {line.strip().replace("\\", "") for line in ungated_path.read_text().splitlines() if line.strip()}
    total = 0.0
    for group in GROUPS:
        path = folder / f"power_{group}.json"
        if not path.is_file():
            if group == "sram":
                continue
            print(f"FAIL  no {path}")
            return 1
        rows = json.loads(path.read_text())
        watts = sum(float(row["total"]) for row in rows)
        total += watts
        line = f"{group:9s} {len(rows):6d} cells {watts * 1e3:8.3f} mW"
        if group == "tree":
            front = [row for row in rows if row["name"].replace("\\", "") in ungated]
            line += (f", {len(front)} in front of the clock gates with {sum(float(r['total']) for r in front) * 1e3:.3f} mW")
        print(line)
    print(f"{'all':9s} {'':12s} {total * 1e3:8.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
