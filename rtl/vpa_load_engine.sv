module vpa_load_engine
  import vpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic [7:0] start_base,
  input  logic [7:0] start_count,
  input  logic start_weights,
  input  logic word_valid,
  input  logic [63:0] word_data,
  output logic pop,
  input  logic [7:0] stream_free,
  output logic [7:0] claim_bank,
  output logic active,
  output logic finish,
  output logic [7:0] write,
  output logic [7:0] write_addr,
  output logic [63:0] write_data
);

  // word i goes to bank i mod 6 (or weight bank i mod 2) at base + i div 6 (or div 2)
  logic weights;
  logic [7:0] end_addr;
  logic [2:0] lane;
  logic [7:0] addr;
  logic lane_last;
  logic word_last;
  logic [2:0] bank;
  logic claim;

  vpa_register #(
    .WIDTH(9)
  ) u_region (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(start),
    .d({start_weights, start_base + start_count - 8'd1}),
    .q({weights, end_addr})
  );

  assign lane_last = lane == (weights ? 3'd1 : 3'd5);
  assign word_last = lane_last & addr == end_addr;
  assign bank = weights ? 3'(COLUMNS) + lane : lane;

  // claim the bank's SRAM cycle two cycles ahead, once the kernel can no longer reserve it
  assign claim = active & word_valid & stream_free[bank];
  assign pop = claim;

  for (genvar index = 0; index < 8; index++) begin : g_claim
    assign claim_bank[index] = claim & bank == 3'(index);
  end

  vpa_register #(
    .WIDTH(11)
  ) u_position (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(start | claim),
    .d(start ? {3'd0, start_base} : {lane_last ? 3'd0 : lane + 3'd1, addr + 8'(lane_last)}),
    .q({lane, addr})
  );

  vpa_register #(
    .WIDTH(1)
  ) u_active (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(start | (claim & word_last)),
    .d(start),
    .q(active)
  );

  vpa_register #(
    .WIDTH(1)
  ) u_finish (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load((claim & word_last) | finish),
    .d(claim & word_last),
    .q(finish)
  );

  // write request, on the bank pins one cycle later
  logic request_valid;
  logic [2:0] request_bank;

  vpa_register #(
    .WIDTH(1)
  ) u_request_valid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(claim | request_valid),
    .d(claim),
    .q(request_valid)
  );

  vpa_register #(
    .WIDTH(75)
  ) u_request (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(claim),
    .d({bank, addr, word_data}),
    .q({request_bank, write_addr, write_data})
  );

  for (genvar index = 0; index < 8; index++) begin : g_write
    assign write[index] = request_valid & request_bank == 3'(index);
  end

endmodule
