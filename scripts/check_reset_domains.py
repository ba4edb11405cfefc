#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow" / "eco"))
from netlist import Netlist, lef_directions  # noqa: E402

FLOP = re.compile(r"sg13g2_s?df")
LATCH = re.compile(r"sg13g2_dl[hl]")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
TIES = ("sg13g2_tiehi", "sg13g2_tielo")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
OR_GATE = re.compile(r"sg13g2_or[234]_")
SCAN_PINS = ("SCD", "SCE")
RESET_PINS = ("RESET_B", "SET_B")
OUTPUTS = ("Q", "Q_N")


class Untraced(Exception):
    pass


def kind(master):
    if FLOP.match(master):
        return "flop"
    if LATCH.match(master):
        return "latch"
    if CLOCK_GATE.match(master):
        return "gate"
    if master in TIES:
        return "tie"
    if not master.startswith("sg13g2_"):
        return "macro"
    return "logic"


def net_name(net):
    return net.replace("\\[", "[").replace("\\]", "]")


def register_name(instance):
    return net_name(re.sub(r"\$_\w+_$", "", instance))


class Design:
    def __init__(self, netlist, clocks, static, macros):
        self.netlist = netlist
        self.clocks = set(clocks)
        self.static = set(static)
        self.macros = macros
        self.roots = {}
        self.domains = {}

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def pins(self, instance):
        return self.netlist.instances[instance][1]

    def inputs(self, instance):
        master, pins = self.netlist.instances[instance]
        return [net for pin, net in pins.items() if self.netlist.direction(master, pin) == "input"]

    def connected(self, instance, pin):
        net = self.pins(instance).get(pin)
        if net is None:
            raise Untraced(f"{register_name(instance)} has its {pin} pin open")
        return net

    def driver(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            raise Untraced(f"net {net_name(net)} has no driver")
        return driver

    def macro_pins(self, master):
        if master not in self.macros:
            raise Untraced(f"macro {master} has no clock pin given")
        return self.macros[master]

    # clock domain, or None for a constant clock

    def clock_pin(self, instance):
        master = self.master(instance)
        role = kind(master)
        if role == "macro":
            return self.macro_pins(master)["clock"]
        if role == "latch":
            return "GATE" if "GATE" in self.netlist.directions[master] else "GATE_N"
        return "CLK"

    def domain(self, instance):
        return self.root(self.connected(instance, self.clock_pin(instance)))

    def root(self, net):
        path = []
        seen = set()
        while net not in self.roots:
            if net in seen:
                raise Untraced(f"clock loop through {net_name(net)}")
            seen.add(net)
            path.append(net)
            instance, pin = self.driver(net)
            if instance == "port":
                if net not in self.clocks:
                    raise Untraced(f"a clock comes from port {net}, which is not given as a clock")
                result = net
                break
            master = self.master(instance)
            role = kind(master)
            if role == "tie":
                result = None
                break
            if role == "gate":
                net = self.connected(instance, "CLK")
            elif role == "logic" and (BUFFER.match(master) or INVERTER.match(master)):
                net = self.inputs(instance)[0]
            else:
                raise Untraced(f"clock net {net_name(net)} comes from {master} {register_name(instance)}")
        else:
            result = self.roots[net]
        for each in path:
            self.roots[each] = result
        return result

    # domains of the registers in the fan-in of a data net

    def source(self, net):
        instance, pin = self.driver(net)
        if instance == "port":
            return "port", None, pin
        return kind(self.master(instance)), instance, pin

    def fan_in(self, net):
        stack = [net]
        started = []
        try:
            while stack:
                current = stack[-1]
                if self.domains.get(current) is not None:
                    stack.pop()
                    continue
                role, instance, _ = self.source(current)
                if role in ("port", "tie", "gate"):
                    self.domains[current] = frozenset()
                elif role in ("flop", "latch", "macro"):
                    domain = self.domain(instance)
                    self.domains[current] = frozenset() if domain is None else frozenset([domain])
                else:
                    inputs = self.inputs(instance)
                    waiting = [each for each in inputs if self.domains.get(each) is None]
                    if not waiting:
                        self.domains[current] = frozenset().union(*(self.domains[each] for each in inputs))
                    elif current in self.domains:
                        raise Untraced(f"combinational loop through {net_name(current)}")
                    else:
                        self.domains[current] = None
                        started.append(current)
                        stack.extend(waiting)
                        continue
                stack.pop()
        except Untraced:
            # unmark the cone, so that a later trace through it reports the same cause
            for each in started:
                if self.domains.get(each) is None:
                    del self.domains[each]
            raise
        return self.domains[net]

    def origins(self, net, foreign):
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or not self.fan_in(current) & foreign:
                continue
            seen.add(current)
            role, instance, pin = self.source(current)
            if role in ("flop", "latch"):
                found.add((instance, None))
            elif role == "macro":
                found.add((instance, pin))
            elif role == "logic":
                stack.extend(self.inputs(instance))
        return found

    # synchronizer first stages

    def held_low(self, net):
        while True:
            instance, pin = self.driver(net)
            if instance == "port":
                return net in self.static
            master = self.master(instance)
            if master == "sg13g2_tielo":
                return True
            if not BUFFER.match(master):
                return False
            net = self.inputs(instance)[0]

    def passes(self, net, source):
        while True:
            instance, pin = self.driver(net)
            if instance == "port":
                return False
            if instance == source and pin in OUTPUTS:
                return True
            master = self.master(instance)
            inputs = self.inputs(instance)
            if BUFFER.match(master):
                net = inputs[0]
            elif OR_GATE.match(master):
                # an OR with test_mode is a buffer in functional mode
                live = [each for each in inputs if not self.held_low(each)]
                if len(live) != 1:
                    return False
                net = live[0]
            else:
                return False

    def loads(self, instance):
        found = []
        stack = [net for pin, net in self.pins(instance).items() if pin in OUTPUTS]
        while stack:
            for load, pin in self.netlist.loads.get(stack.pop(), []):
                if load == "port":
                    found.append((load, pin))
                    continue
                master = self.master(load)
                role = kind(master)
                outputs = [net for each, net in self.pins(load).items()
                           if self.netlist.direction(master, each) == "output"]
                if role == "logic" and BUFFER.match(master):
                    stack.extend(outputs)
                elif role == "logic" and not outputs:
                    continue
                elif role in ("flop", "gate") and pin in SCAN_PINS:
                    continue
                elif role == "macro" and pin.split("[")[0] in self.macro_pins(master)["ignore"]:
                    continue
                else:
                    found.append((load, pin))
        return found

    def first_stage(self, sampler, pin, source, domain):
        if kind(self.master(sampler)) != "flop" or pin != "D":
            return False
        if not self.passes(self.pins(sampler)["D"], source):
            return False
        loads = self.loads(sampler)
        if len(loads) != 1:
            return False
        load, load_pin = loads[0]
        return load != "port" and kind(self.master(load)) == "flop" and load_pin == "D" \
            and self.domain(load) == domain

    # reset sources

    def resets(self, instance):
        master = self.master(instance)
        found = set()
        stack = [self.connected(instance, pin) for pin in RESET_PINS if pin in self.netlist.directions[master]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver, pin = self.driver(net)
            if driver == "port":
                if net not in self.static:
                    found.add(("port", net, None))
                continue
            role = kind(self.master(driver))
            if role in ("flop", "latch"):
                found.add(("register", driver, self.domain(driver)))
            elif role == "macro":
                found.add(("macro", f"{register_name(driver)}/{pin}", self.domain(driver)))
            elif role == "logic":
                stack.extend(self.inputs(driver))
            elif role == "gate":
                raise Untraced(f"reset of {register_name(instance)} comes from clock gate {register_name(driver)}")
        return found

    def asynchronous(self, reset, domain, seen=()):
        role, name, source_domain = reset
        if role != "register" or source_domain != domain:
            return reset
        # a reset synchronizer's output falls as soon as its own reset
        # input does, so follow the source flop's reset too
        if name in seen:
            return None
        for each in self.resets(name):
            if self.asynchronous(each, domain, seen + (name,)):
                return each
        return None


def describe(reset):
    role, name, domain = reset
    if role == "port":
        return f"port {name}"
    if role == "macro":
        return f"{name} on {domain}" if domain else "a reset inside the macro, not seen here"
    return f"{register_name(name)} on {domain or 'a constant clock'}"


def read_config(path):
    if not path:
        return {}, []
    try:
        config = tomllib.loads(pathlib.Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Untraced(f"cannot read {path}: {error}")
    unknown = set(config) - {"macros", "allow"}
    if unknown:
        raise Untraced(f"{path}: unknown tables {', '.join(sorted(unknown))}")
    macros = {}
    for master, entry in config.get("macros", {}).items():
        if not isinstance(entry.get("clock"), str) or not isinstance(entry.get("ignore", []), list):
            raise Untraced(f"{path}: macro {master} needs a clock pin and a list of ignored pins")
        macros[master] = {"clock": entry["clock"], "ignore": set(entry.get("ignore", []))}
    allowed = []
    for entry in config.get("allow", []):
        patterns = entry.get("registers")
        reason = " ".join(str(entry.get("reason", "")).split())
        if not patterns or not isinstance(patterns, list) or not reason:
            raise Untraced(f"{path}: every allow entry needs registers and a reason")
        allowed.append((patterns, reason))
    return macros, allowed


def check(options):
    macros, allowed = read_config(options.config)
    text = pathlib.Path(options.netlist).read_text()
    modules = re.findall(r"^\s*module\s+(\\?\S+?)\s*[(;]", text, re.M)
    if len(modules) != 1:
        raise Untraced(f"{options.netlist} holds {len(modules)} modules, not one")
    try:
        netlist = Netlist(options.netlist, lef_directions(options.lef))
    except (ValueError, KeyError, IndexError) as error:
        raise Untraced(f"cannot read {options.netlist}: {error}")
    for port in options.clock + options.static:
        if netlist.ports.get(port) != "input":
            raise Untraced(f"{modules[0]} has no input port {port}")
    design = Design(netlist, options.clock, options.static, macros)
    print(f"{modules[0]}: {options.netlist}")

    # domains
    problems = {}
    registers = {}
    counts = {}
    constant = 0
    for instance, (master, pins) in sorted(netlist.instances.items()):
        role = kind(master)
        if role not in ("flop", "latch", "gate", "macro"):
            continue
        try:
            domain = design.domain(instance)
        except Untraced as error:
            problems[str(error)] = problems.get(str(error), 0) + 1
            continue
        if domain is None:
            constant += 1
            continue
        registers[instance] = domain
        counts.setdefault(role, {}).setdefault(domain, 0)
        counts[role][domain] += 1
    for role, label in (("flop", "registers"), ("latch", "latches"), ("gate", "clock gates"), ("macro", "macros")):
        if role in counts:
            print(f"{label}: " + ", ".join(f"{count} on {domain}" for domain, count in sorted(counts[role].items())))
    print(f"constant clock, skipped: {constant}")

    # crossings
    samplers = {}
    pins_crossed = 0
    for instance, domain in registers.items():
        master, pins = netlist.instances[instance]
        role = kind(master)
        if role == "macro":
            data = [pin for pin in pins if netlist.direction(master, pin) == "input"
                    and pin.split("[")[0] not in macros[master]["ignore"] and pin != macros[master]["clock"]]
        else:
            data = ["GATE" if role == "gate" else "D"]
        for pin in data:
            try:
                net = design.connected(instance, pin)
                foreign = design.fan_in(net) - {domain}
                if not foreign:
                    continue
                pins_crossed += 1
                for source in design.origins(net, foreign):
                    samplers.setdefault(source, []).append((register_name(instance), instance, pin, domain))
            except Untraced as error:
                problems[str(error)] = problems.get(str(error), 0) + 1

    # judgement
    synchronized = []
    quiet = 0
    failing = []
    for (instance, pin), sampled in sorted(samplers.items()):
        name = register_name(instance) + (f"/{net_name(pin)}" if pin else "")
        try:
            if pin:
                direct = sampled
                resets = {("macro", name, None)}
            else:
                direct = [each for each in sampled if not design.first_stage(each[1], each[2], instance, each[3])]
                resets = design.resets(instance) if direct else set()
        except Untraced as error:
            problems[str(error)] = problems.get(str(error), 0) + 1
            continue
        if not direct:
            synchronized.append((name, registers[instance], sampled))
            continue
        try:
            late = []
            for reset in sorted(resets):
                causes = [design.asynchronous(reset, each[3]) for each in direct]
                cause = next((each for each in causes if each), None)
                if cause:
                    late.append(describe(reset) + ("" if cause == reset else f" (cleared by {describe(cause)})"))
        except Untraced as error:
            problems[str(error)] = problems.get(str(error), 0) + 1
            continue
        if late:
            failing.append((name, registers[instance], sorted(direct), late))
        else:
            quiet += 1

    excused = [[] for _ in allowed]
    failed = []
    for entry in failing:
        for index, (patterns, reason) in enumerate(allowed):
            if any(fnmatch.fnmatchcase(entry[0], pattern) for pattern in patterns):
                excused[index].append(entry[0])
                break
        else:
            failed.append(entry)

    print(f"crossings: {len(samplers)} registers sampled by another domain, at {pins_crossed} data pins")
    print(f"  synchronized: {len(synchronized)}")
    print(f"  sampled directly, no reset asynchronous to the sampler: {quiet}")
    print(f"  allowed: {sum(len(names) for names in excused)}")
    print(f"  failing: {len(failed)}")
    for name, home, sampled in synchronized:
        targets = sorted({f"{sampler} on {domain}" for sampler, _, _, domain in sampled})
        print(f"sync  {name} on {home} into {', '.join(targets)}")
    stale = 0
    for (patterns, reason), names in zip(allowed, excused):
        if names:
            print(f"allowed  {', '.join(patterns)}: {len(names)} registers. {reason}")
        else:
            print(f"FAIL  allow entry {', '.join(patterns)} matches no failing register")
            stale += 1
    for name, home, direct, late in failed:
        sampler, _, pin, domain = direct[0]
        more = len({each[0] for each in direct}) - 1
        also = f" and {more} more" if more else ""
        print(f"FAIL  {name} on {home}, sampled by {sampler} {pin} on {domain}{also}, reset by {', '.join(late)}")
    for problem, count in list(problems.items())[:20]:
        print(f"FAIL  cannot trace: {problem}" + (f" ({count} times)" if count > 1 else ""))
    if len(problems) > 20:
        print(f"FAIL  cannot trace {len(problems) - 20} more")

    verdict = "pass" if not (failed or stale or problems) else "FAIL"
    print(f"reset domains verdict: {verdict}")
    if problems:
        return 2
    return 0 if verdict == "pass" else 1


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--clock", nargs="+", required=True)
parser.add_argument("--static", nargs="*", default=[])
parser.add_argument("--config")
options = parser.parse_args()

try:
    for path in [options.netlist] + options.lef:
        if not pathlib.Path(path).is_file():
            raise Untraced(f"{path} does not exist")
    status = check(options)
except Untraced as error:
    print(f"FAIL  {error}")
    print("reset domains verdict: FAIL")
    status = 2
sys.exit(status)
