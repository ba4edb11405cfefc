"""Write a Verilog module that holds one instance of a block, port for port,
so that the block's timing model can be timed in its place."""
import re
import sys

netlist, module, wrapper, out = sys.argv[1:5]
text = open(netlist).read()
found = re.search(rf"^module\s+{re.escape(module)}\b(.*?)^endmodule", text, re.M | re.S)
if not found:
    sys.exit(f"{netlist}: no module {module}")
declarations = re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", found.group(1), re.M)
if not declarations:
    sys.exit(f"{netlist}: module {module} has no ports")
ports = []
lines = []
for direction, width, names in declarations:
    names = [name.strip() for name in names.split(",")]
    ports += names
    lines.append(f"  {direction} {width + ' ' if width else ''}{', '.join(names)};")
with open(out, "w") as file:
    print(f"// written by scripts/model_wrapper.py from {netlist}", file=file)
    print(f"module {wrapper} ({', '.join(ports)});", file=file)
    print("\n".join(lines), file=file)
    print(f"  {module} u_block ({', '.join(f'.{name}({name})' for name in ports)});", file=file)
    print("endmodule", file=file)
