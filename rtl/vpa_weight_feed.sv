module vpa_weight_feed
  import vpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic load,
  input  logic pair,
  input  logic [63:0] band_low,
  input  logic [31:0] band_high,
  output logic [COLUMNS-1:0][15:0] weight
);

  // stage i holds the weights of columns i to 5, column i in the low lane, and hands on the rest
  for (genvar index = 0; index < COLUMNS; index++) begin : g_stage
    localparam int WIDTH = 16 * (COLUMNS - index);

    logic feed_valid;
    logic [WIDTH-1:0] feed;
    logic [WIDTH-1:0] weights;

    // convolution broadcasts lane 0 of the low bank, CNN gives each column its own lane
    if (index == 0) begin : g_first
      assign feed_valid = load;
      assign feed = pair ? {band_high, band_low} : {COLUMNS{band_low[15:0]}};
    end else begin : g_next
      assign feed_valid = g_stage[index-1].g_valid.valid;
      assign feed = g_stage[index-1].weights[WIDTH+15:16];
    end

    vpa_register #(
      .WIDTH(WIDTH)
    ) u_weights (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(feed_valid),
      .d(feed),
      .q(weights)
    );

    // the last stage feeds no other
    if (index < COLUMNS - 1) begin : g_valid
      logic valid;

      vpa_register #(
        .WIDTH(1)
      ) u_valid (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(feed_valid | valid),
        .d(feed_valid),
        .q(valid)
      );
    end

    assign weight[index] = weights[15:0];
  end

endmodule
