module vpa_pixel_input (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic pix_valid,
  input  logic [63:0] pix_data,
  output logic pix_ready,
  input  logic start,
  input  logic [7:0] start_count,
  input  logic start_weights,
  input  logic pop,
  output logic word_valid,
  output logic [63:0] word_data
);

  // words of the running LOAD still to be taken
  logic weights;
  logic [7:0] count_last;
  logic [2:0] lane;
  logic [7:0] block;
  logic lane_last;
  logic word_last;
  logic take;

  assign take = pix_valid & pix_ready;
  assign lane_last = lane == (weights ? 3'd1 : 3'd5);
  assign word_last = lane_last & block == count_last;

  vpa_register #(
    .WIDTH(9)
  ) u_count (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(start),
    .d({start_weights, start_count - 8'd1}),
    .q({weights, count_last})
  );

  vpa_register #(
    .WIDTH(11)
  ) u_position (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(start | take),
    .d(start ? 11'd0 : {lane_last ? 3'd0 : lane + 3'd1, block + 8'(lane_last)}),
    .q({lane, block})
  );

  // two-word buffer
  // pix_ready is a register, so its next value counts this cycle's transfers
  logic accepting;
  logic accepting_next;
  logic [1:0] occupancy;
  logic [1:0] occupancy_next;

  assign accepting_next = start | (accepting & !(take & word_last));
  assign occupancy_next = occupancy + 2'(take) - 2'(pop);

  vpa_register #(
    .WIDTH(4)
  ) u_control (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(start | take | pop),
    .d({accepting_next, occupancy_next, accepting_next & occupancy_next != 2'd2}),
    .q({accepting, occupancy, pix_ready})
  );

  logic [63:0] second_data;
  logic head_from_second;

  assign head_from_second = pop & occupancy == 2'd2;

  vpa_register #(
    .WIDTH(64)
  ) u_head (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(head_from_second | (take & (occupancy == 2'd0 | (occupancy == 2'd1 & pop)))),
    .d(head_from_second ? second_data : pix_data),
    .q(word_data)
  );

  vpa_register #(
    .WIDTH(64)
  ) u_second (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(take & occupancy == 2'd1 & !pop),
    .d(pix_data),
    .q(second_data)
  );

  assign word_valid = occupancy != 2'd0;

endmodule
