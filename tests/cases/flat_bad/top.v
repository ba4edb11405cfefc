module top (clk, rst_n, d_in, q_out);
  input clk;
  input rst_n;
  input d_in;
  output q_out;

  wire hop;

  part u_part_0 (.clk(clk), .rst_n(rst_n), .d_in(d_in), .q_out(hop));
  part u_part_1 (.clk(clk), .rst_n(rst_n), .d_in(hop), .q_out(q_out));
endmodule
