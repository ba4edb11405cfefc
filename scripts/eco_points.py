#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow" / "eco"))
from netlist import Netlist, lef_directions  # noqa: E402

TIE = re.compile(r"^\s*sg13g2_tie(hi|lo)\s+(\\\S+|[A-Za-z]\w*)\s*\(\s*\.L_(?:HI|LO)\((\\\S+ |[\w$\[\]]+)\s*\)\s*\);\n", re.M)
HEADER = re.compile(r"module\s+(\w+)\s*\((.*?)\);", re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp)")
TIES = ("sg13g2_tiehi", "sg13g2_tielo")
REGISTER_PINS = {"data": "D", "clear": "RESET_B", "clear or preset": "RESET_B"}
# synthesis names a register after its RTL name and its kind, which changes
# with its reset, so the copies that are compared drop the kind
REGISTER_KIND = re.compile(r"\$_DFF_[A-Z0-9]+_(?=[\s:]|$)")


def tie_port(instance):
    return "tie_" + re.sub(r"[^A-Za-z0-9]+", "_", instance.lstrip("\\")).strip("_")


def named_ties(text):
    # ties that the RTL instantiates keep their hierarchical names; those of
    # synthesis start with an underscore
    return [(match, match.group(2).lstrip("\\")) for match in TIE.finditer(text)
            if not match.group(2).lstrip("\\").startswith("_")]


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


# both netlists, with the named ties as inputs

def cut_ties(text, ports):
    cut = {}
    for match, instance in reversed(named_ties(text)):
        cut[tie_port(instance)] = match.group(3).strip()
        text = text[:match.start()] + text[match.end():]
    header = HEADER.search(text)
    if not header:
        raise ValueError("no module header")
    body_start = header.end()
    # the assignments go last, after every net is declared
    end = text.rindex("endmodule")
    declarations = "".join(f"\n  input {port};" for port in ports)
    assigns = "".join(f"  assign {net} = {port};\n" for port, net in sorted(cut.items()))
    text = (text[:header.start(2)] + header.group(2).rstrip() + "".join(f", {port}" for port in ports)
            + text[header.end(2):body_start] + declarations + text[body_start:end] + assigns + text[end:])
    return text, sorted(cut)


def register_name(name):
    return REGISTER_KIND.sub("", name)


def inputs(args):
    texts = [register_name(pathlib.Path(path).read_text()) for path in (args.old, args.new)]
    ports = sorted({tie_port(instance) for text in texts for _, instance in named_ties(text)})
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for text, name in zip(texts, ("old.v", "new.v")):
        text, cut = cut_ties(text, ports)
        (out / name).write_text(text)
        print(f"{name}: {len(cut)} named ties cut to inputs, {len(ports)} tie inputs in all")
    return 0


# changed points from the comparison's report

def point_line(name, masters):
    instance, colon, function = name.rpartition(":")
    if not colon:
        return f"output {name}"
    if instance not in masters:
        raise ValueError(f"{name}: no instance {instance} in the new netlist")
    instance, master = masters[instance]
    if not master.startswith("sg13g2_"):
        return f"box {instance} {function}"
    if SEQUENTIAL.match(master) and function in REGISTER_PINS:
        return f"register {instance} {REGISTER_PINS[function]}"
    raise ValueError(f"{name}: no pin of {master} for '{function}'")


def read(args):
    failures = []
    report_path = pathlib.Path(args.report)
    if not report_path.is_file():
        print(f"FAIL  no report {report_path} (status {args.status})")
        return 1
    report = json.loads(report_path.read_text())
    if report.get("exit_code") != args.status:
        failures.append(f"the report gives exit code {report.get('exit_code')}, the run {args.status}")
    if args.status == 0:
        failures.append("the two netlists are equal, so the release changes nothing")
    elif args.status != 1:
        failures.append(f"no answer (status {args.status}) {report.get('why', '')}".strip())

    comparison = report.get("comparison")
    diagnosis = report.get("diagnosis")
    if comparison is None or diagnosis is None:
        failures.append("the report has no comparison or diagnosis section")
        comparison = comparison or {}
        diagnosis = diagnosis or {}
    differences = comparison.get("differences", [])
    if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
        failures.append(f"{comparison.get('compare_points_compared')} of "
                        f"{comparison.get('compare_points_comparable')} points compared")
    if comparison.get("differences_truncated") is not False:
        failures.append("the list of differences is cut short")
    if comparison.get("differences_found") != len(differences):
        failures.append(f"{comparison.get('differences_found')} differences found, {len(differences)} listed")
    if diagnosis.get("undecided") != 0:
        failures.append(f"undecided points: {diagnosis.get('undecided')}")
    for design in report.get("designs", []):
        points = design.get("compare_points", {})
        for key in ("one_sided", "open", "broken"):
            if points.get(key) != 0:
                failures.append(f"{design.get('role')}: {key.replace('_', ' ')} points: {points.get(key)}")

    # the points keep the new netlist's own names
    masters = {register_name(plain(name.lstrip("\\"))): (plain(name.lstrip("\\")), master)
               for master, name in INSTANCE.findall(pathlib.Path(args.netlist).read_text())}
    lines = []
    for difference in differences:
        if difference.get("golden") != difference.get("candidate"):
            failures.append(f"{difference.get('golden')} is compared with {difference.get('candidate')}")
        try:
            lines.append(point_line(difference["candidate"], masters))
        except (KeyError, ValueError) as error:
            failures.append(str(error))

    if failures:
        for failure in failures:
            print("FAIL ", failure)
        return 1
    lines = sorted(set(lines))
    pathlib.Path(args.out).write_text("".join(line + "\n" for line in lines))
    print(f"{len(lines)} points changed")
    for line in lines:
        print(" ", line)
    return 0


# revision bits behind the changed points

def revision_pairs(netlist):
    pairs = {}
    for instance, (master, pins) in netlist.instances.items():
        if master in TIES and not instance.startswith("_"):
            prefix, _, side = instance.rpartition(".")
            if side in ("u_high", "u_low"):
                pairs.setdefault(prefix, {})[side] = (instance, next(iter(pins.values())))
    return {prefix: pair for prefix, pair in pairs.items() if len(pair) == 2}


def serving(netlist, pair):
    loaded = [side for side, (_, net) in pair.items() if netlist.loads.get(net)]
    if len(loaded) != 1:
        raise ValueError(f"{pair['u_high'][0]}: {len(loaded)} cells of the pair have loads")
    return loaded[0]


def boundary(netlist, instance):
    master = netlist.instances[instance][0]
    return not master.startswith("sg13g2_") or SEQUENTIAL.match(master)


def fanin_ties(netlist, net, ties):
    reached = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port" or boundary(netlist, driver[0]):
            continue
        if driver[0] in ties:
            reached.add(ties[driver[0]])
            continue
        master, pins = netlist.instances[driver[0]]
        stack.extend(other for pin, other in pins.items() if netlist.direction(master, pin) != "output")
    return reached


def fanout_ends(netlist, net):
    ends = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in netlist.loads.get(net, []):
            if load[0] == "port" or boundary(netlist, load[0]):
                ends.add(load)
                continue
            master, pins = netlist.instances[load[0]]
            stack.extend(other for pin, other in pins.items() if netlist.direction(master, pin) == "output")
    return ends


def point_key(point):
    return (point[0], register_name(point[1]), *point[2:])


def bits(args):
    directions = lef_directions(args.lef)
    routed = Netlist(args.routed, directions)
    new = Netlist(args.new, directions)
    pairs = revision_pairs(routed)
    new_pairs = revision_pairs(new)
    ties = {instance: prefix for prefix, pair in pairs.items() for instance, _ in pair.values()}
    points = [line.split() for line in pathlib.Path(args.points).read_text().splitlines() if line.strip()]
    failures = []

    # every point must be a register whose cone reads a revision bit that
    # the new netlist takes from the other cell of its pair
    moves = {}
    changed = set()
    releases = []
    registers = {register_name(instance): instance for instance in routed.instances}
    answered = set()
    if args.answered:
        answered = {tuple(line.split()) for line in pathlib.Path(args.answered).read_text().splitlines()
                    if line.strip() and not line.startswith("#")}
        for point in sorted(answered - {point_key(point) for point in points}):
            failures.append(f"{' '.join(point)} is answered by the patch, but the comparison finds it unchanged")
    for point in points:
        if point[0] != "register":
            failures.append(f"{' '.join(point)} is not a register, so a revision bit cannot make it")
            continue
        instance, pin = registers.get(register_name(escaped(point[1])), escaped(point[1])), point[2]
        if instance not in routed.instances or pin not in routed.instances[instance][1]:
            failures.append(f"{point[1]}/{pin} is not in the routed netlist")
            continue

        # a register that loses its reset has its reset pin moved to a constant
        if pin == "RESET_B" and args.resets:
            new_instance = {register_name(name): name for name in new.instances}.get(register_name(escaped(point[1])))
            reset_net = new.instances[new_instance][1].get(pin) if new_instance else None
            driver = new.drivers.get(reset_net)
            if driver is None or driver[0] == "port" or new.instances[driver[0]][0] != "sg13g2_tiehi":
                failures.append(f"{point[1]}: its reset pin in the new netlist is not tied high")
            else:
                releases.append(plain(instance))
            continue
        moved = set()
        for prefix in sorted(fanin_ties(routed, routed.instances[instance][1][pin], ties)):
            if prefix not in new_pairs:
                failures.append(f"{prefix}: no pair in the new netlist")
                continue
            before = serving(routed, pairs[prefix])
            after = serving(new, new_pairs[prefix])
            if before != after:
                moves[prefix] = (before, after)
                moved.add(prefix)
        if not moved and point_key(point) not in answered:
            failures.append(f"{point[1]} reads no revision bit that changes, so a metal-only change cannot make it")
        changed.add((instance, pin))

    # the loads that move must reach the changed points alone
    for prefix, (before, _) in sorted(moves.items()):
        net = pairs[prefix][before][1]
        for end in sorted(fanout_ends(routed, net) - changed):
            failures.append(f"{prefix} also reaches {' '.join(end)}, which the comparison finds unchanged")

    if failures:
        for failure in failures:
            print("FAIL ", failure)
        return 1
    lines = [f"move {plain(pairs[prefix][before][0])} {plain(pairs[prefix][after][0])}"
             for prefix, (before, after) in sorted(moves.items())]
    lines += [f"release {instance}" for instance in sorted(releases)]
    pathlib.Path(args.out).write_text("".join(line + "\n" for line in lines))
    print(f"{len(points)} points, {len(moves)} revision bits to move, {len(releases)} registers released from reset, "
          f"{len(answered)} points answered by the patch")
    for line in lines:
        print(" ", line)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("inputs")
    command.add_argument("old")
    command.add_argument("new")
    command.add_argument("--out", required=True)
    command.set_defaults(run=inputs)

    command = commands.add_parser("read")
    command.add_argument("--report", required=True)
    command.add_argument("--status", type=int, required=True)
    command.add_argument("--netlist", required=True, help="the new netlist, which names the points")
    command.add_argument("--out", required=True)
    command.set_defaults(run=read)

    command = commands.add_parser("bits")
    command.add_argument("--points", required=True)
    command.add_argument("--routed", required=True, help="routed netlist of the release before")
    command.add_argument("--new", required=True, help="synthesis netlist of the new release")
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--answered", help="points that the release's own patch answers")
    command.add_argument("--resets", action="store_true", help="move the reset pin of a register that loses its reset")
    command.add_argument("--out", required=True)
    command.set_defaults(run=bits)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
