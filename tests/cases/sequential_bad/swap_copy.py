#!/usr/bin/env python3
# Writes a copy of a tile netlist in which row 1's copy of xsel[0] loads
# bit 1 of the op word, a fault that only a sequential comparison sees.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
cell = re.compile(r"(\\g_execute\[1\]\.xsel\[0\]\$_DFF_PN0_ +\(.*?\.D\()([^)]*)(\))", re.S)
match = cell.search(text)
if not match or match.group(2).strip() != "w_op_in[1]":
    sys.exit("swap_copy: row 1's copy of xsel[0] does not load w_op_in[1]")
text = text[:match.start(2)] + "w_op_in[2]" + text[match.end(2):]
open(target, "w").write(text)
print(f"swap_copy: {target} has row 1's xsel[0] copy loading w_op_in[2]")
