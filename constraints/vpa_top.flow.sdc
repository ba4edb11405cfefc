# the grade's period, 7.5 ns unless CLK_PERIOD sets a faster grade
set clk_period 7.5
if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test_mode is static in every mode, so the layout times its functional value
set_case_analysis 0 [get_ports test_mode]

source constraints/vpa_top.ports.sdc

# Long nets across the bands were left on small buffers with slews of 1 to
# 1.6 ns, which read 0.5 ns slower at sign-off's slow corner than here. The
# layout holds every net to 1.0 ns so that repair drives them properly.
set_max_transition 1.0 [current_design]

# scan ports
# Synthesis and layout leave scan_en free, so that its buffer tree and the
# shift paths are timed and repaired at the functional period. scan_en enters
# at 1.0 ns because the tiles want it by 3.5 ns. scan_in takes the functional
# mode's 3.0 ns, because the tiles' views keep its setup check in that mode
# and the farthest tile lies 2.5 mm from the pins.
set_input_delay {*}$compute -max 1.0 [get_ports scan_en]
set_input_delay {*}$compute -min 0.0 [get_ports scan_en]
set_input_delay {*}$compute -max 3.0 $clk_scan_in
set_input_delay {*}$compute -min 0.0 $clk_scan_in
set_output_delay {*}$compute -max 3.0 $clk_scan_out
set_output_delay {*}$compute -min 0.0 $clk_scan_out
set_input_delay {*}$bus -max 3.0 $pclk_scan_in
set_input_delay {*}$bus -min 0.0 $pclk_scan_in
set_output_delay {*}$bus -max 3.0 $pclk_scan_out
set_output_delay {*}$bus -min 0.0 $pclk_scan_out
