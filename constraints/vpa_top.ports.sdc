# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set bus [at_mean_arrival pclk]

# scan chains by clock: chain 3 is the top's own pclk chain, the others shift on clk
set clk_chains {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15}
set clk_scan_in [get_ports [lmap chain $clk_chains {string cat scan_in \[ $chain \]}]]
set clk_scan_out [get_ports [lmap chain $clk_chains {string cat scan_out \[ $chain \]}]]
set pclk_scan_in [get_ports {scan_in[3]}]
set pclk_scan_out [get_ports {scan_out[3]}]

# op stream
set op_inputs [get_ports {op_valid op_data[*]}]
set_input_delay {*}$compute -max 3.8 $op_inputs
set_input_delay {*}$compute -min 0.0 $op_inputs
set_output_delay {*}$compute -max 3.8 [get_ports op_ready]
set_output_delay {*}$compute -min 0.0 [get_ports op_ready]

# pixel stream
set pixel_inputs [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$compute -max 3.4 $pixel_inputs
set_input_delay {*}$compute -min 0.0 $pixel_inputs
set_output_delay {*}$compute -max 3.4 [get_ports pix_ready]
set_output_delay {*}$compute -min 0.0 [get_ports pix_ready]

# result stream
set result_outputs [get_ports {res_valid res_data[*]}]
set_input_delay {*}$compute -max 3.0 [get_ports res_ready]
set_input_delay {*}$compute -min 0.0 [get_ports res_ready]
set_output_delay {*}$compute -max 3.0 $result_outputs
set_output_delay {*}$compute -min 0.0 $result_outputs

# APB, 9 ns of the 20 ns pclk period
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$bus -max 9.0 $apb_inputs
set_input_delay {*}$bus -min 0.0 $apb_inputs
set_output_delay {*}$bus -max 9.0 $apb_outputs
set_output_delay {*}$bus -min 0.0 $apb_outputs

# crossings between clk and pclk
# the APB bridge hands each access over by request and acknowledge through
# two-stage synchronizers and holds its data stable meanwhile, so every path
# between the two clocks is bounded to one clk period and has no hold check
set clk_bound 7.5
if {[info exists ::env(CLK_PERIOD)]} {
  set clk_bound $::env(CLK_PERIOD)
}
set_max_delay $clk_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# asynchronous resets
# rst_n is sampled by a two-stage synchronizer on clk and presetn clears the
# APB reset synchronizer at any time, so both are bounded and have no hold check.
# An input without a clock leaves the synchronizer's data pin unconstrained, so
# each reset takes its own domain's clock with no delay, and the bound replaces
# the setup and recovery checks.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
