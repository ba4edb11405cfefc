# port budgets of one tile
#
# every budget counts from the mean clock arrival at the tile registers, and
# a hop from tile c-1 to tile c must fit one period less setup uncertainty:
#
#   7.5 - 0.225 = 7.275 ns = 3.0 (register to east pin in tile c-1)
#                          + 0.3 (channel of at most 20 um, pin to pin)
#                          + 3.975 (west pin through the X mux to X in tile c)
#
# so an east-west output is given 0.3 + 3.975 = 4.275 ns outside the tile and
# an east-west input arrives 3.0 + 0.3 = 3.3 ns after the clock.  the same
# split holds westward (w_x_out to e_x_in).  north inputs come from registers
# in the band above the tile and are registered at the north edge, so the top
# gets 5.0 ns and the tile 2.275 ns.  n_wdata and n_wvalid start at result
# registers spread over the tile height, so the tile gets 3.275 ns and the
# capture register in the band 4.0 ns.  rst_n leaves a register at the top and
# reaches six tiles, so it arrives at 3.0 ns and leaves the tile 4.275 ns for
# its buffer tree.
#
# the 150 MHz grade (6.666 ns, 6.441 ns less uncertainty) keeps the channel's
# 0.3 ns and the reset's 3.0 ns and shares the rest in the same proportions:
# hop 2.65 + 0.3 + 3.491, north 4.45 + 1.991, result 2.9 + 3.541.

# budgets by period: hop in, hop out, north in, north out, reset
set tile_budgets {
  7.5   {3.3 4.275 5.0 4.0 3.0}
  6.666 {2.95 3.791 4.45 3.541 3.0}
}
set tile_period 7.5
if {[info exists ::env(CLK_PERIOD)]} {
  set tile_period $::env(CLK_PERIOD)
}
lassign [dict get $tile_budgets $tile_period] hop_in hop_out north_in north_out reset_in

# boundary
# the tile's timing views leave the driver to the top
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# east-west hop
set hop_inputs [get_ports {w_op_in[*] w_x_in[*] w_act_in[*] e_x_in[*]}]
set hop_outputs [get_ports {e_op_out[*] e_x_out[*] e_act_out[*] w_x_out[*]}]
set_input_delay {*}$outside -max $hop_in $hop_inputs
set_input_delay {*}$outside -min 0.0 $hop_inputs
set_output_delay {*}$outside -max $hop_out $hop_outputs
set_output_delay {*}$outside -min 0.0 $hop_outputs

# bank, halo and weight ports
set north_inputs [get_ports {n_rdata[*] n_halo_n[*] n_halo_s[*] n_weight[*]}]
set north_outputs [get_ports {n_wdata[*] n_wvalid}]
set_input_delay {*}$outside -max $north_in $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs
set_output_delay {*}$outside -max $north_out $north_outputs
set_output_delay {*}$outside -min 0.0 $north_outputs

# reset from the top
set_input_delay {*}$outside -max $reset_in [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
