#!/usr/bin/env python3
import argparse
import csv
import json
import pathlib
import re
import sys

GROUPS = ["clock tree", "registers", "SRAMs", "tiles", "rest"]


def clock_tree_cells(def_path):
    """Buffers, inverters and clock gates whose output drives a clock net."""
    cells = {}
    tree = set()
    section = None
    net = []
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                cells[words[1].replace("\\", "")] = words[2]
            elif section == "NETS":
                net.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(net)
                    net = []
                    if "USE CLOCK" not in text:
                        continue
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        inst = inst.replace("\\", "")
                        cell = cells.get(inst, "")
                        if pin in ("X", "Y") and re.search(r"_(buf|inv)_", cell):
                            tree.add(inst)
                        elif pin == "GCLK" and "lgcp" in cell:
                            tree.add(inst)
    if not cells:
        raise SystemExit(f"FAIL  no components in {def_path}")
    if not tree:
        raise SystemExit(f"FAIL  no clock net with a buffer or gate in {def_path}")
    return tree


def group_of(name, cell, tree, tile):
    if cell == tile:
        return "tiles"
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if name in tree:
        return "clock tree"
    if re.search(r"sg13g2_(s?dfr|dll|dfe|sdf)", cell):
        return "registers"
    return "rest"


def split(run, def_path, tile):
    tree = clock_tree_cells(def_path)
    power = dict.fromkeys(GROUPS, 0.0)
    counts = dict.fromkeys(GROUPS, 0)
    tree_cells = {}
    rows = 0
    table = pathlib.Path(run) / "power" / "instances.tsv"
    if not table.is_file():
        raise SystemExit(f"FAIL  no power report {table}")
    with open(table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows += 1
            group = group_of(row["instance"], row["cell"], tree, tile)
            power[group] += float(row["total_w"]) * 1e3
            if float(row["total_w"]) > 0 or group != "rest":
                counts[group] += 1
            if group == "clock tree":
                tree_cells[row["cell"]] = tree_cells.get(row["cell"], 0) + 1
    if rows == 0:
        raise SystemExit(f"FAIL  {run}/power/instances.tsv lists no instance")
    return power, counts, tree_cells


def figure(run, name):
    path = pathlib.Path(run) / "report.json"
    if not path.is_file():
        raise SystemExit(f"FAIL  no sign-off report {path}")
    report = json.loads(path.read_text())
    value = report.get("figures", {}).get(name)
    if value is None:
        raise SystemExit(f"FAIL  {run}/report.json has no figure {name}")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-run", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tiles", type=int, default=6)
    args = parser.parse_args()

    tile, tile_counts, tile_cells = split(args.tile_run, args.tile_def, "vpa_tile")
    top, top_counts, top_cells = split(args.top_run, args.top_def, "vpa_tile")
    tile_total = figure(args.tile_run, "power_mw")
    top_total = figure(args.top_run, "power_mw")

    # the tile's own run stands for each copy, as at sign-off
    if abs(sum(tile.values()) - tile_total) > 0.01 * tile_total:
        print(f"FAIL  the tile's instances add up to {sum(tile.values()):.3f} mW, its run says {tile_total:.3f} mW")
        return 1
    own = sum(value for group, value in top.items() if group != "tiles")
    if abs(own + args.tiles * tile_total - top_total) > 0.01 * top_total:
        print(f"FAIL  the top's instances and {args.tiles} tiles add up to {own + args.tiles * tile_total:.3f} mW, "
              f"its run says {top_total:.3f} mW")
        return 1

    print(f"{'part':12s} {'tile':>9s} {'tiles':>9s} {'top':>9s} {'block':>9s}")
    for group in GROUPS:
        if group == "tiles":
            continue
        tiles = args.tiles * tile[group]
        print(f"{group:12s} {tile[group]:9.3f} {tiles:9.3f} {top[group]:9.3f} {tiles + top[group]:9.3f}")
    print(f"{'total':12s} {tile_total:9.3f} {args.tiles * tile_total:9.3f} {own:9.3f} {top_total:9.3f}")
    print(f"clock tree cells: tile {tile_counts['clock tree']} "
          f"({', '.join(f'{count} {cell}' for cell, count in sorted(tile_cells.items()))}); "
          f"top {top_counts['clock tree']} ({', '.join(f'{count} {cell}' for cell, count in sorted(top_cells.items()))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
