# the grade's period, 7.5 ns unless CLK_PERIOD sets a faster grade
set clk_period 7.5
if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

source constraints/vpa_tile.ports.sdc

# scan ports
# synthesis and layout leave scan_en free, so that its buffer tree and the
# shift paths are timed and repaired at the functional period. scan_en crosses
# the whole top and arrives later than the other inputs.
set_input_delay {*}$outside -max 3.5 [get_ports scan_en]
set_input_delay {*}$outside -max 3.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 3.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# held fields' clock gate
# The gate is clocked about 0.9 ns before the registers behind it, and its
# enable comes from the op input over a long wire. A release that sets
# held_gate_margin has layout keep that much more setup on the gate: at 10%
# more wire capacitance release 1.6 kept 0.084 ns there in the 150 MHz grade.
# The gate's own check is the library's, which only a clock uncertainty on
# its clock pin reaches.
if {[info exists ::held_gate_margin]} {
  set_clock_uncertainty -setup [expr {0.225 + $::held_gate_margin}] [get_pins u_held_gate.u_cell/CLK]
}
