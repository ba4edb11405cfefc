"""Added wire capacitance that each setup margin lasts to, from the worst
setup slack of each report at the base extraction and at each step of added
capacitance, by linear interpolation between the two steps around zero."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="folder of the reports on the extraction as it is")
parser.add_argument("--step", nargs=2, action="append", required=True, metavar=("PERCENT", "FOLDER"))
parser.add_argument("--reports", nargs="+", required=True, help="report names, such as flat_func_slow.rpt")
args = parser.parse_args()


def setup_slack(path):
    try:
        text = open(path).read()
    except OSError:
        sys.exit(f"FAIL  no report {path}")
    found = re.search(r"^timing (?:pass|FAIL)  worst setup slack (-?[0-9.]+) ns$", text, re.M)
    if not found:
        sys.exit(f"FAIL  no worst setup slack in {path}")
    return float(found.group(1))


steps = sorted((float(percent), folder) for percent, folder in args.step)
print(f"{'report':24} {'setup (ns)':>10} " + " ".join(f"{f'+{percent:g}%':>8}" for percent, _ in steps) + "  lasts to")
for name in args.reports:
    points = [(0.0, setup_slack(f"{args.base}/{name}"))] + [(percent, setup_slack(f"{folder}/{name}")) for percent, folder in steps]
    if points[0][1] < 0:
        lasts = "none, negative without added capacitance"
    else:
        lasts = None
        for (low, low_slack), (high, high_slack) in zip(points, points[1:]):
            if high_slack < 0:
                lasts = f"+{low + (high - low) * low_slack / (low_slack - high_slack):.1f}%"
                break
        if lasts is None:
            (low, low_slack), (high, high_slack) = points[-2:]
            reach = high + (high - low) * high_slack / (low_slack - high_slack) if high_slack < low_slack else None
            if reach is not None and reach <= 100:
                lasts = f"beyond +{high:g}%, about +{reach:.0f}% extrapolated"
            else:
                lasts = f"beyond +{high:g}%, and beyond +100% extrapolated"
    print(f"{name:24} {points[0][1]:+10.3f} " + " ".join(f"{slack:+8.3f}" for _, slack in points[1:]) + f"  {lasts}")
