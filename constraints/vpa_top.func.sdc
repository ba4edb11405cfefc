# the grade's period, 7.5 ns unless CLK_PERIOD sets a faster grade
set clk_period 7.5
if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan enable is held low in functional mode
set_case_analysis 0 [get_ports scan_en]
# test_mode is held low in functional mode
set_case_analysis 0 [get_ports test_mode]

source constraints/vpa_top.ports.sdc

# scan ports
set_input_delay {*}$compute -max 3.0 $clk_scan_in
set_input_delay {*}$compute -min 0.0 $clk_scan_in
set_output_delay {*}$compute -max 3.0 $clk_scan_out
set_output_delay {*}$compute -min 0.0 $clk_scan_out
set_input_delay {*}$bus -max 3.0 $pclk_scan_in
set_input_delay {*}$bus -min 0.0 $pclk_scan_in
set_output_delay {*}$bus -max 3.0 $pclk_scan_out
set_output_delay {*}$bus -min 0.0 $pclk_scan_out
