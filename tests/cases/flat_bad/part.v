module part (clk, rst_n, d_in, q_out);
  input clk;
  input rst_n;
  input d_in;
  output q_out;

  wire data_0, data_1, data_2, data_3, data_4, data_5, data_6;
  wire data_7, data_8, data_9, data_10, data_11, data_12, data_13;
  wire clock_0, clock_1, clock_2, clock_3, clock_4, clock_5, clock_6, clock_7, clock_8, clock_9;
  wire slow_q, late_q;

  sg13g2_dfrbpq_1 launch (.CLK(clk), .D(d_in), .RESET_B(rst_n), .Q(q_out));

  // about 8 ns of data path at the slow corner, against a 7.5 ns period
  sg13g2_dlygate4sd3_1 data_delay_0 (.A(d_in), .X(data_0));
  sg13g2_dlygate4sd3_1 data_delay_1 (.A(data_0), .X(data_1));
  sg13g2_dlygate4sd3_1 data_delay_2 (.A(data_1), .X(data_2));
  sg13g2_dlygate4sd3_1 data_delay_3 (.A(data_2), .X(data_3));
  sg13g2_dlygate4sd3_1 data_delay_4 (.A(data_3), .X(data_4));
  sg13g2_dlygate4sd3_1 data_delay_5 (.A(data_4), .X(data_5));
  sg13g2_dlygate4sd3_1 data_delay_6 (.A(data_5), .X(data_6));
  sg13g2_dlygate4sd3_1 data_delay_7 (.A(data_6), .X(data_7));
  sg13g2_dlygate4sd3_1 data_delay_8 (.A(data_7), .X(data_8));
  sg13g2_dlygate4sd3_1 data_delay_9 (.A(data_8), .X(data_9));
  sg13g2_dlygate4sd3_1 data_delay_10 (.A(data_9), .X(data_10));
  sg13g2_dlygate4sd3_1 data_delay_11 (.A(data_10), .X(data_11));
  sg13g2_dlygate4sd3_1 data_delay_12 (.A(data_11), .X(data_12));
  sg13g2_dlygate4sd3_1 data_delay_13 (.A(data_12), .X(data_13));
  sg13g2_dfrbpq_1 slow_capture (.CLK(clk), .D(data_13), .RESET_B(rst_n), .Q(slow_q));

  // a register clocked about 6 ns late, with a direct data input
  sg13g2_dlygate4sd3_1 clock_delay_0 (.A(clk), .X(clock_0));
  sg13g2_dlygate4sd3_1 clock_delay_1 (.A(clock_0), .X(clock_1));
  sg13g2_dlygate4sd3_1 clock_delay_2 (.A(clock_1), .X(clock_2));
  sg13g2_dlygate4sd3_1 clock_delay_3 (.A(clock_2), .X(clock_3));
  sg13g2_dlygate4sd3_1 clock_delay_4 (.A(clock_3), .X(clock_4));
  sg13g2_dlygate4sd3_1 clock_delay_5 (.A(clock_4), .X(clock_5));
  sg13g2_dlygate4sd3_1 clock_delay_6 (.A(clock_5), .X(clock_6));
  sg13g2_dlygate4sd3_1 clock_delay_7 (.A(clock_6), .X(clock_7));
  sg13g2_dlygate4sd3_1 clock_delay_8 (.A(clock_7), .X(clock_8));
  sg13g2_dlygate4sd3_1 clock_delay_9 (.A(clock_8), .X(clock_9));
  sg13g2_dfrbpq_1 late_capture (.CLK(clock_9), .D(d_in), .RESET_B(rst_n), .Q(late_q));
endmodule
