"""Compare the slack figures of two timing sessions, the project's constraints
against the hand-off SDC, and print them as a table. Exits 1 when a figure
differs or is missing on either side, or when a report cannot be read."""
import argparse
import sys


def read(path):
    figures = {}
    title = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                title = line[1:].strip()
                continue
            fields = line.split("\t")
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: not understood: {line}")
            corner, side, kind, name, value = fields
            if value != "none":
                float(value)
            figures[(corner, side, kind, name)] = value
    if title is None or not figures:
        sys.exit(f"{path}: no figures")
    return title, figures


parser = argparse.ArgumentParser()
parser.add_argument("project")
parser.add_argument("handoff")
args = parser.parse_args()

project_title, project = read(args.project)
handoff_title, handoff = read(args.handoff)
keys = list(project) + [key for key in handoff if key not in project]

print(f"project: {project_title}")
print(f"hand-off: {handoff_title}")
print(f"{'corner':6} {'check':5} {'kind':10} {'project':>9} {'hand-off':>9}  name")
differ = 0
for key in keys:
    corner, side, kind, name = key
    old = project.get(key, "missing")
    new = handoff.get(key, "missing")
    mark = "" if old == new else "  DIFFERS"
    differ += old != new
    print(f"{corner:6} {side:5} {kind:10} {old:>9} {new:>9}  {name}{mark}")

worst = {}
for (corner, side, kind, name), value in project.items():
    if kind == "clock" and value != "none":
        worst[(corner, side)] = min(worst.get((corner, side), float(value)), float(value))
order = [(corner, side) for side in ("setup", "hold") for corner in ("slow", "typ", "fast")]
summary = ", ".join(f"{side} {corner} {worst[(corner, side)]:+.4f} ns" for corner, side in order if (corner, side) in worst)
if differ:
    print(f"FAIL  {differ} of {len(keys)} figures differ; worst by clock: {summary}")
    sys.exit(1)
print(f"pass  {len(keys)} figures equal; worst by clock: {summary}")
