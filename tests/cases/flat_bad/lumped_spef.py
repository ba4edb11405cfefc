"""Write a SPEF with one lumped capacitor and a resistor to each load for
every net of one module. Output pins are the kit's names for them, and those
named after the module."""
import re
import sys

OUTPUTS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO"}

netlist, module = sys.argv[1], sys.argv[2]
OUTPUTS.update(sys.argv[3:])
text = open(netlist).read()
body = re.search(r"module\s+%s\b.*?endmodule" % module, text, re.S).group(0)

pins = {}
for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
    for name in names.split(","):
        name = name.strip()
        pins.setdefault(name, []).append(("*P", name, "I" if direction == "input" else "O"))
for instance, connections in re.findall(r"^\s*\w+\s+(\w+)\s*\(((?:\s*\.\w+\(\w+\),?)+)\s*\);", body, re.M):
    for pin, net in re.findall(r"\.(\w+)\((\w+)\)", connections):
        pins.setdefault(net, []).append(("*I", f"{instance}:{pin}", "O" if pin in OUTPUTS else "I"))

print('*SPEF "IEEE 1481-1998"')
print(f'*DESIGN "{module}"')
print('*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]')
print("*T_UNIT 1 NS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n")
for net, ends in pins.items():
    drivers = [end for end in ends if end[2] == "O" and end[0] == "*I"] or [end for end in ends if end[0] == "*P" and end[2] == "I"]
    if not drivers:
        continue
    driver = drivers[0]
    print(f"*D_NET {net} 2.0\n*CONN")
    for kind, name, direction in ends:
        print(f"{kind} {name} {direction}")
    print(f"*CAP\n1 {driver[1]} 2.0\n*RES")
    for number, (kind, name, direction) in enumerate([end for end in ends if end != driver], 1):
        print(f"{number} {driver[1]} {name} 10.0")
    print("*END\n")
