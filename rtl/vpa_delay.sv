module vpa_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic [DEPTH-1:0] valid,
  output logic [DEPTH-1:0][WIDTH-1:0] data
);

  for (genvar stage = 0; stage < DEPTH; stage++) begin : g_stage
    logic feed_valid;
    logic [WIDTH-1:0] feed_data;
    logic stage_valid;
    logic [WIDTH-1:0] stage_data;

    if (stage == 0) begin : g_first
      assign feed_valid = in_valid;
      assign feed_data = in_data;
    end else begin : g_next
      assign feed_valid = valid[stage-1];
      assign feed_data = data[stage-1];
    end

    // the valid bit also clocks when it has to clear
    vpa_register #(
      .WIDTH(1)
    ) u_valid (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(feed_valid | stage_valid),
      .d(feed_valid),
      .q(stage_valid)
    );

    vpa_register #(
      .WIDTH(WIDTH)
    ) u_data (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(feed_valid),
      .d(feed_data),
      .q(stage_data)
    );

    assign valid[stage] = stage_valid;
    assign data[stage] = stage_data;
  end

endmodule
