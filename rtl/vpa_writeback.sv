module vpa_writeback
  import vpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic load,
  input  logic [5:0] shift,
  input  logic [ACC_BITS-1:0] acc,
  output logic [PIXEL_BITS-1:0] result
);

  localparam logic [PIXEL_BITS-1:0] MAXIMUM = 16'h7fff;
  localparam logic [PIXEL_BITS-1:0] MINIMUM = 16'h8000;

  logic signed [ACC_BITS:0] extended;
  logic [ACC_BITS:0] shifted;
  logic [PIXEL_BITS-1:0] truncated;
  logic round;
  logic fits;
  logic [PIXEL_BITS-1:0] result_next;
  logic result_clk;

  // shift {acc, 0} so that the rounding bit acc[shift-1] lands in bit 0, and is 0 for shift 0
  assign extended = {acc, 1'b0};
  assign shifted = extended >>> shift;
  assign truncated = shifted[PIXEL_BITS:1];
  assign round = shifted[0];
  assign fits = &shifted[ACC_BITS:PIXEL_BITS] || ~|shifted[ACC_BITS:PIXEL_BITS];

  // round and saturate
  // the 41-bit sum is folded into a 16-bit increment, because the rounding carry
  // can leave the 16-bit range only from 32767
  always_comb begin
    if (!fits) begin
      result_next = shifted[ACC_BITS] ? MINIMUM : MAXIMUM;
    end else if (truncated == MAXIMUM) begin
      result_next = MAXIMUM;
    end else begin
      result_next = truncated + PIXEL_BITS'(round);
    end
  end

  // R register
  vpa_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gclk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= result_next;
    end
  end

endmodule
