module vpa_drain_engine
  import vpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic [7:0] start_base,
  input  logic [7:0] start_count,
  input  logic start_weights,
  input  logic [7:0] stream_free,
  input  logic [7:0] load_claim,
  input  logic room,
  output logic claim,
  output logic active,
  output logic [7:0] read,
  output logic [7:0] read_addr,
  output logic push,
  output logic [2:0] push_bank,
  output logic push_last
);

  // same word order as the LOAD
  logic weights;
  logic [7:0] end_addr;
  logic [2:0] lane;
  logic [7:0] addr;
  logic lane_last;
  logic word_last;
  logic [2:0] bank;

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

  // a read is issued only with room for its word in the result output, and a LOAD
  // claiming the same SRAM cycle goes first
  assign claim = active & room & stream_free[bank] & !load_claim[bank];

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

  // read request, then the word's bank and end flag follow it to the band register
  logic request_valid;
  logic [2:0] request_bank;
  logic request_last;
  // only the last stage is read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] tag_valid;
  logic [3:0][3:0] tag;
  /* verilator lint_on UNUSEDSIGNAL */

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
    .WIDTH(12)
  ) u_request (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(claim),
    .d({bank, word_last, addr}),
    .q({request_bank, request_last, read_addr})
  );

  for (genvar index = 0; index < 8; index++) begin : g_read
    assign read[index] = request_valid & request_bank == 3'(index);
  end

  vpa_delay #(
    .WIDTH(4),
    .DEPTH(4)
  ) u_tag (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(request_valid),
    .in_data({request_bank, request_last}),
    .valid(tag_valid),
    .data(tag)
  );

  assign push = tag_valid[3];
  assign push_bank = tag[3][3:1];
  assign push_last = tag[3][0];

endmodule
