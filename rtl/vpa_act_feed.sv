module vpa_act_feed
  import vpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic load,
  input  logic [2:0] bank,
  input  logic [COLUMNS-1:0][63:0] band,
  output logic [63:0] act
);

  vpa_register #(
    .WIDTH(64)
  ) u_act (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(load),
    .d(band[bank]),
    .q(act)
  );

endmodule
