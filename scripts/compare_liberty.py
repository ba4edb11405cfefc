import argparse
import sys


def read(path):
    figures = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        sys.exit(f"{path}: no title line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"{path}:{number}: not understood: {line}")
        group, name, value = fields
        figures[(group, name)] = None if value == "none" else float(value)
    return lines[0][1:].strip(), figures


def compared(name):
    return name != "insertion_sinks" and not name.endswith(("_model", "_ocv"))


parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True)
parser.add_argument("--flat", required=True, help="timing of the layout on sign-off's parasitics")
parser.add_argument("--share", type=float, required=True, help="percent of the layout's figure")
parser.add_argument("--floor", type=float, required=True, help="ps")
parser.add_argument("--listed", help="figures known to miss: view, group, figure and the cause on each line")
parser.add_argument("--view", help="this comparison's name in the listed file, such as 'vpa_tile fast'")
args = parser.parse_args()

# figures that miss for a stated cause stay open, and one that no longer
# misses must leave the list
listed = {}
if args.listed:
    for number, line in enumerate(open(args.listed), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 4)
        if len(fields) < 5:
            sys.exit(f"{args.listed}:{number}: not understood: {line.strip()}")
        level, corner, group, name, cause = fields
        if f"{level} {corner}" == args.view:
            listed[(group, name)] = cause.strip()

model_title, model = read(args.model)
flat_title, flat = read(args.flat)
share_limit = args.share / 100
floor = args.floor / 1000
within_share = f"within {args.share:g}%"
within_floor = f"within {args.floor:g} ps"
print(f"model: {model_title}; layout: {flat_title}, on the same parasitics")
print(f"{'group':9} {'figure':16} {'model':>8} {'layout':>8} {'diff':>8} {'':>7}  verdict")

keys = [key for key in model if compared(key[1])]
keys += [key for key in flat if compared(key[1]) and key not in model]
missing = 0
failures = 0
opened = 0
for group, name in keys:
    value = model.get((group, name))
    reference = flat.get((group, name))
    if value is None or reference is None:
        print(f"{group:9} {name:16} missing in {'model' if value is None else 'layout'}")
        missing += 1
        continue
    difference = value - reference
    share = abs(difference) / abs(reference) if reference else float("inf")
    if share <= share_limit:
        verdict = within_share
    elif abs(difference) <= floor:
        verdict = within_floor
    elif (group, name) in listed:
        verdict = "open, listed: " + listed.pop((group, name))
        opened += 1
    else:
        verdict = "FAIL"
        failures += 1
    shown = f"{100 * share:6.1f}%" if reference else "    n/a"
    print(f"{group:9} {name:16} {value:8.3f} {reference:8.3f} {difference:+8.3f} {shown}  {verdict}")

# the layout's clock insertion with the derates, for the SoC's balancing
for clock in sorted({group for group, name in flat if name.endswith("_ocv")}):
    print(f"{clock} insertion with 5% derates, layout: early {flat[(clock, 'insertion_early_ocv')]:.3f} ns, "
          f"late {flat[(clock, 'insertion_late_ocv')]:.3f} ns, mean {flat[(clock, 'insertion_mean_ocv')]:.3f} ns, "
          f"{flat[(clock, 'insertion_sinks')]:.0f} sinks")

# the model's largest input capacitance of each group
for (group, name), value in model.items():
    if name == "input_capacitance_model":
        print(f"{group} largest input capacitance in the model {1000 * value:.1f} fF")

if missing or not keys:
    print(f"FAIL  {missing} of {len(keys)} figures missing")
    sys.exit(1)
if failures:
    print(f"FAIL  {failures} of {len(keys)} figures off by more than {args.share:g}% and {args.floor:g} ps")
    sys.exit(1)
if listed:
    for (group, name), cause in listed.items():
        print(f"{group} {name} is listed as off but is within the rule or not compared")
    print(f"FAIL  {len(listed)} listed figures do not miss")
    sys.exit(1)
if opened:
    print(f"open  {len(keys)} figures compared, {opened} off by more than {args.share:g}% and {args.floor:g} ps "
          f"and listed in {args.listed}")
    sys.exit(0)
print(f"pass  {len(keys)} figures compared, none off by more than {args.share:g}% and {args.floor:g} ps")
