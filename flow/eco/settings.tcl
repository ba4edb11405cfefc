# inputs that load the driver beyond these take a buffer beside their pin.
# The specification allows 20 fF. Data inputs are held to half of that on
# the flow's nominal extraction, which leaves room for the maximum RC corner
# and for wires that the ECO reroutes past them. A clock input is buffered
# only over 20 fF, since its buffer adds to the tree's insertion delay.
set port_load_limit 10e-15
set clock_port_load_limit 20e-15
set port_buffer sg13g2_buf_4

# spare cells: groups beside the units of the data flow, each group with the
# same mix, inputs tied low
set spare_groups {
  config {u_config.* u_bridge.*}
  sequencer {u_sequencer.* u_kernel_unit.* u_reservation.* u_kernel_pipe.*}
  engines {u_load_engine.* u_drain_engine.*}
  halo {u_halo_feeder.*}
  op_stream {u_op_input.*}
  pixel_stream {u_pixel_input.*}
  result_stream {u_result_output.*}
}
set spare_mix {
  inv sg13g2_inv_1 4
  nand2 sg13g2_nand2_1 4
  nor2 sg13g2_nor2_1 4
  mux2 sg13g2_mux2_1 3
  buf sg13g2_buf_2 3
  flop sg13g2_dfrbp_1 3
}
set spare_tie sg13g2_tielo
set tie_fanout 8

# antenna repair after the route, in rounds
set antenna_rounds 3
