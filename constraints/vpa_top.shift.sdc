# both clock ports carry the tester's 25 MHz shift clock
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan enable is held high in shift mode
set_case_analysis 1 [get_ports scan_en]
# test_mode holds the reset synchronizer outputs inactive during shift
set_case_analysis 1 [get_ports test_mode]

source constraints/vpa_top.ports.sdc

# scan ports, 10 ns of the 40 ns shift period on the tester side
set_input_delay {*}$compute -max 10.0 $clk_scan_in
set_input_delay {*}$compute -min 0.0 $clk_scan_in
set_output_delay {*}$compute -max 10.0 $clk_scan_out
set_output_delay {*}$compute -min 0.0 $clk_scan_out
set_input_delay {*}$bus -max 10.0 $pclk_scan_in
set_input_delay {*}$bus -min 0.0 $pclk_scan_in
set_output_delay {*}$bus -max 10.0 $pclk_scan_out
set_output_delay {*}$bus -min 0.0 $pclk_scan_out
