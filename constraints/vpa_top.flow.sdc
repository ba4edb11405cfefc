create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test_mode is static in every mode, so the layout times its functional value
set_case_analysis 0 [get_ports test_mode]

source constraints/vpa_top.ports.sdc

# scan ports
# synthesis and layout leave scan_en free, so that its buffer tree and the
# shift paths are timed and repaired at the functional period. scan_en and
# scan_in must reach the tile pins by 3.5 ns and 3.0 ns.
set_input_delay {*}$compute -max 1.0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$compute -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$compute -max 3.0 [get_ports {scan_out[*]}]
set_output_delay {*}$compute -min 0.0 [get_ports {scan_out[*]}]
