module vpa_top (clk, pix_data, res_valid, res_ready, scan_en);
  input clk;
  input [0:0] pix_data;
  output res_valid;
  input res_ready;
  input scan_en;
endmodule
