module vpa_mac
  import vpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic product_load,
  input  logic [1:0] msrc,
  input  logic [PIXEL_BITS-1:0] x,
  input  logic [PIXEL_BITS-1:0] act,
  input  logic [PIXEL_BITS-1:0] weight,
  input  logic [PIXEL_BITS-1:0] rf_b,
  input  logic acc_load,
  input  logic accumulate,
  output logic [ACC_BITS-1:0] acc
);

  localparam int PRODUCT_BITS = 2 * PIXEL_BITS;

  logic signed [PIXEL_BITS-1:0] left;
  logic signed [PIXEL_BITS-1:0] right;
  logic signed [PRODUCT_BITS-1:0] product_next;
  logic [PRODUCT_BITS-1:0] product;
  logic [ACC_BITS-1:0] product_wide;
  logic [ACC_BITS-1:0] acc_sum;
  logic [ACC_BITS-1:0] acc_next;
  logic product_clk;
  logic acc_clk;

  // operand select
  assign left = msrc == MSRC_A_WEIGHT ? act : x;

  // msrc 3 passes X through the multiplier as X times one, to keep a mux off the product
  always_comb begin
    case (msrc)
      MSRC_X_RF: right = rf_b;
      MSRC_X_PASS: right = 16'sd1;
      default: right = weight;
    endcase
  end

  assign product_next = left * right;

  // P register
  vpa_clock_gate u_product_gate (
    .clk(clk),
    .enable(product_load),
    .scan_en(scan_en),
    .gclk(product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= product_next;
    end
  end

  // accumulator, wraps at 40 bits
  assign product_wide = {{(ACC_BITS-PRODUCT_BITS){product[PRODUCT_BITS-1]}}, product};
  assign acc_sum = acc + product_wide;
  assign acc_next = accumulate ? acc_sum : product_wide;

  vpa_clock_gate u_acc_gate (
    .clk(clk),
    .enable(acc_load),
    .scan_en(scan_en),
    .gclk(acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else begin
      acc <= acc_next;
    end
  end

endmodule
