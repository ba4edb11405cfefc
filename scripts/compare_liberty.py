"""Compare a block's timing model with the flat timing of its layout, per port
group and clock, at one corner. The flat timing is read twice: on sign-off's
parasitics of the corner, and on the flow's extraction that the model was
written from. Exits 1 when a report cannot be read or a figure is missing."""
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


parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True)
parser.add_argument("--flat", required=True, help="flat timing on sign-off's parasitics")
parser.add_argument("--flow", required=True, help="flat timing on the flow's extraction")
args = parser.parse_args()

model_title, model = read(args.model)
flat_title, flat = read(args.flat)
flow_title, flow = read(args.flow)
print(f"model: {model_title}; flat: {flat_title}, sign-off parasitics; flow: {flow_title}, the flow's extraction")
print(f"{'group':6} {'figure':16} {'model':>8} {'flat':>8} {'diff':>8} {'':>6}  {'flow':>8} {'model-flow':>10}  within 5%")

failures = 0
rows = 0
over = 0
for key, value in model.items():
    group, name = key
    if name == "insertion_sinks" or name.endswith("_model"):
        continue
    rows += 1
    reference = flat.get(key)
    own = flow.get(key)
    if value is None or reference is None or own is None:
        print(f"{group:6} {name:16} missing in {'model' if value is None else 'flat' if reference is None else 'flow'}")
        failures += 1
        continue
    difference = value - reference
    share = abs(difference) / abs(reference) if reference else float("inf")
    stray = value - own
    own_share = abs(stray) / abs(own) if own else float("inf")
    over += share > 0.05
    if share <= 0.05:
        judged = "yes"
    elif own_share <= 0.05 or abs(stray) <= 0.010:
        judged = "no, extraction corner"
    else:
        judged = "no, not the extraction corner alone"
    print(f"{group:6} {name:16} {value:8.3f} {reference:8.3f} {difference:+8.3f} {100 * share:5.1f}%  "
          f"{own:8.3f} {stray:+10.3f}  {judged}")
for key in flat:
    if key not in model and key[1] != "insertion_sinks" and not key[1].endswith("_ocv"):
        print(f"{key[0]:6} {key[1]:16} missing in model")
        failures += 1

if failures or not rows:
    print(f"FAIL  {failures} of {rows} figures missing")
    sys.exit(1)
print(f"pass  {rows} figures compared, {over} of them outside 5% of the flat timing")

# the flat timing's clock insertion with the derates, for the SoC's balancing
for clock in sorted({group for group, name in flat if name.endswith("_ocv")}):
    print(f"{clock} insertion with 5% derates, flat timing: early {flat[(clock, 'insertion_early_ocv')]:.3f} ns, "
          f"late {flat[(clock, 'insertion_late_ocv')]:.3f} ns, mean {flat[(clock, 'insertion_mean_ocv')]:.3f} ns, "
          f"{flat[(clock, 'insertion_sinks')]:.0f} sinks")

# the model's largest input capacitance of each group
for (group, name), value in model.items():
    if name == "input_capacitance_model":
        print(f"{group} largest input capacitance in the model {1000 * value:.1f} fF")
