module two_domains (clk_a, clk_b, rst_n, test_mode, data_in, flag_in, mode_in, data_out, flag_out, mode_out);
  input clk_a;
  input clk_b;
  input rst_n;
  input test_mode;
  input data_in;
  input flag_in;
  input mode_in;
  output data_out;
  output flag_out;
  output mode_out;

  wire high, reset_a_1, reset_a_2, reset_a, reset_b_1, reset_b_2, reset_b;
  wire clock_b, launch_q, flag_q, mode_q, flag_held, flag_1, sampled;

  sg13g2_tiehi tie_high (.L_HI(high));

  // reset synchronizers
  sg13g2_dfrbpq_1 reset_sync_a_1 (.CLK(clk_a), .RESET_B(rst_n), .D(high), .Q(reset_a_1));
  sg13g2_dfrbpq_1 reset_sync_a_2 (.CLK(clk_a), .RESET_B(rst_n), .D(reset_a_1), .Q(reset_a_2));
  sg13g2_or2_1 reset_a_release (.A(reset_a_2), .B(test_mode), .X(reset_a));
  sg13g2_dfrbpq_1 reset_sync_b_1 (.CLK(clk_b), .RESET_B(rst_n), .D(high), .Q(reset_b_1));
  sg13g2_dfrbpq_1 reset_sync_b_2 (.CLK(clk_b), .RESET_B(rst_n), .D(reset_b_1), .Q(reset_b_2));
  sg13g2_or2_1 reset_b_release (.A(reset_b_2), .B(test_mode), .X(reset_b));

  // clk_a registers, mode on clk_b's reset
  sg13g2_dfrbpq_1 launch (.CLK(clk_a), .RESET_B(reset_a), .D(data_in), .Q(launch_q));
  sg13g2_dfrbpq_1 flag (.CLK(clk_a), .RESET_B(reset_a), .D(flag_in), .Q(flag_q));
  sg13g2_dfrbpq_1 mode (.CLK(clk_a), .RESET_B(reset_b), .D(mode_in), .Q(mode_q));

  // clk_b registers: flag through two flops, launch and mode sampled directly
  sg13g2_buf_2 clock_b_buffer (.A(clk_b), .X(clock_b));
  sg13g2_dlygate4sd3_1 flag_hold (.A(flag_q), .X(flag_held));
  sg13g2_dfrbpq_1 flag_sync_1 (.CLK(clock_b), .RESET_B(reset_b), .D(flag_held), .Q(flag_1));
  sg13g2_dfrbpq_1 flag_sync_2 (.CLK(clock_b), .RESET_B(reset_b), .D(flag_1), .Q(flag_out));
  sg13g2_and2_1 sample_gate (.A(launch_q), .B(flag_out), .X(sampled));
  sg13g2_dfrbpq_1 capture (.CLK(clock_b), .RESET_B(reset_b), .D(sampled), .Q(data_out));
  sg13g2_dfrbpq_1 mode_capture (.CLK(clock_b), .RESET_B(reset_b), .D(mode_q), .Q(mode_out));
endmodule
