# the tile's port budgets at 7.5 ns, from the east-west hop and the north
# band, derived in the tile's constraints
[[timing.port]]
name = "*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "w_op_in*"
input_ns = [0.0, 3.3]

[[timing.port]]
name = "w_x_in*"
input_ns = [0.0, 3.3]

[[timing.port]]
name = "w_act_in*"
input_ns = [0.0, 3.3]

[[timing.port]]
name = "e_x_in*"
input_ns = [0.0, 3.3]

[[timing.port]]
name = "n_rdata*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "n_halo_n*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "n_halo_s*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "n_weight*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "e_op_out*"
output_ns = [0.0, 4.275]

[[timing.port]]
name = "e_x_out*"
output_ns = [0.0, 4.275]

[[timing.port]]
name = "e_act_out*"
output_ns = [0.0, 4.275]

[[timing.port]]
name = "w_x_out*"
output_ns = [0.0, 4.275]

[[timing.port]]
name = "n_wdata*"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "n_wvalid"
output_ns = [0.0, 4.0]
