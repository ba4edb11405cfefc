module vpa_pe
  import vpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [2:0] xsel,
  input  logic x_load,
  input  logic x_loaded,
  input  logic act_load,
  input  logic [2:0] alu,
  input  logic [3:0] alu_shift,
  input  logic [2:0] ra,
  input  logic [RF_ENTRIES-1:0] rf_write,
  input  logic rf_wsrc,
  input  logic [PIXEL_BITS-1:0] bank,
  input  logic [PIXEL_BITS-1:0] north,
  input  logic [PIXEL_BITS-1:0] south,
  input  logic [PIXEL_BITS-1:0] west,
  input  logic [PIXEL_BITS-1:0] east,
  input  logic [PIXEL_BITS-1:0] act_in,
  input  logic product_load,
  input  logic [1:0] msrc,
  input  logic [2:0] rb,
  input  logic [PIXEL_BITS-1:0] weight,
  input  logic acc_load,
  input  logic accumulate,
  input  logic result_load,
  input  logic [5:0] result_shift,
  output logic [PIXEL_BITS-1:0] x,
  output logic [PIXEL_BITS-1:0] xe,
  output logic [PIXEL_BITS-1:0] act,
  output logic [PIXEL_BITS-1:0] result
);

  logic [PIXEL_BITS-1:0] rf_a;
  logic [PIXEL_BITS-1:0] rf_b;
  logic [PIXEL_BITS-1:0] alu_result;
  logic [PIXEL_BITS-1:0] x_local;
  logic [PIXEL_BITS-1:0] x_next;
  logic [PIXEL_BITS-1:0] rf_data;
  logic [ACC_BITS-1:0] acc;
  logic x_clk;
  logic xe_clk;
  logic act_clk;

  // register file and ALU
  assign rf_data = rf_wsrc ? alu_result : x;

  vpa_regfile u_regfile (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(rf_write),
    .write_data(rf_data),
    .read_addr_a(ra),
    .read_addr_b(rb),
    .read_data_a(rf_a),
    .read_data_b(rf_b)
  );

  vpa_alu u_alu (
    .op(alu),
    .shift(alu_shift),
    .a(rf_a),
    .b(x),
    .result(alu_result)
  );

  // X select
  always_comb begin
    case (xsel)
      XSEL_BANK: x_local = bank;
      XSEL_NORTH: x_local = north;
      XSEL_SOUTH: x_local = south;
      XSEL_ALU: x_local = alu_result;
      default: x_local = rf_a;
    endcase
  end

  // the neighbour inputs arrive late from across the channel, so they enter at the last mux
  assign x_next = xsel == XSEL_WEST ? west : (xsel == XSEL_EAST ? east : x_local);

  // X, XE and A
  vpa_clock_gate u_x_gate (
    .clk(clk),
    .enable(x_load),
    .scan_en(scan_en),
    .gclk(x_clk)
  );

  always_ff @(posedge x_clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
    end else begin
      x <= x_next;
    end
  end

  // XE follows X one cycle later, so it only needs to load in the cycle after X loaded
  vpa_clock_gate u_xe_gate (
    .clk(clk),
    .enable(x_loaded),
    .scan_en(scan_en),
    .gclk(xe_clk)
  );

  always_ff @(posedge xe_clk or negedge rst_n) begin
    if (!rst_n) begin
      xe <= '0;
    end else begin
      xe <= x;
    end
  end

  vpa_clock_gate u_act_gate (
    .clk(clk),
    .enable(act_load),
    .scan_en(scan_en),
    .gclk(act_clk)
  );

  always_ff @(posedge act_clk or negedge rst_n) begin
    if (!rst_n) begin
      act <= '0;
    end else begin
      act <= act_in;
    end
  end

  // multiply, accumulate and write-back
  vpa_mac u_mac (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .product_load(product_load),
    .msrc(msrc),
    .x(x),
    .act(act),
    .weight(weight),
    .rf_b(rf_b),
    .acc_load(acc_load),
    .accumulate(accumulate),
    .acc(acc)
  );

  vpa_writeback u_writeback (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(result_load),
    .shift(result_shift),
    .acc(acc),
    .result(result)
  );

endmodule
