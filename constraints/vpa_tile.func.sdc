# the grade's period, 7.5 ns unless CLK_PERIOD sets a faster grade
set clk_period 7.5
if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan enable is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

source constraints/vpa_tile.ports.sdc

# scan ports
set_input_delay {*}$outside -max 3.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
