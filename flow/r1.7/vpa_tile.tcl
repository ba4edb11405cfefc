# release 1.7: release 1.6's tile laid out again from release 1.7's sources,
# whose ALU and write-back are smaller, in the same outline and pins
source flow/r1.6/vpa_tile.tcl

# held fields' clock gate, a margin that the layout constraints read
set held_gate_margin 0.2
