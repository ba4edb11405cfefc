`timescale 1ns/1ps

module reset_x_tb;
  localparam real ClockPeriod = 7.5;
  localparam real BusPeriod = 20.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic op_valid = 1'b0;
  logic [31:0] op_data = '0;
  logic pix_valid = 1'b0;
  logic [63:0] pix_data = '0;
  logic res_ready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire op_ready;
  wire pix_ready;
  wire res_valid;
  wire [63:0] res_data;
  wire [15:0] scan_out;

  vpa_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_ready(op_ready),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_ready(pix_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(ClockPeriod / 2) clk = ~clk;
  always #(BusPeriod / 2) pclk = ~pclk;

  // the compute reset takes effect three clk cycles after the first edge
  // that sees rst_n low, and the APB reset after two pclk edges
  bit compute_checked = 1'b0;
  bit bus_checked = 1'b0;
  int unknown = 0;

  // the design's own assertions see unknown state until the reset acts
  initial begin
    $assertoff(0, dut);
    repeat (4) @(posedge clk);
    compute_checked = 1'b1;
    @(negedge clk);
    $asserton(0, dut);
  end

  initial begin
    repeat (3) @(posedge pclk);
    bus_checked = 1'b1;
  end

  always @(negedge clk) begin
    if (compute_checked && $isunknown({op_ready, pix_ready, res_valid})) begin
      if (unknown < 10)
        $display("%t: op_ready %b, pix_ready %b, res_valid %b", $realtime, op_ready, pix_ready, res_valid);
      unknown++;
    end
  end

  always @(negedge pclk) begin
    if (bus_checked && $isunknown({apb_ready, apb_slverr})) begin
      if (unknown < 10)
        $display("%t: apb_ready %b, apb_slverr %b", $realtime, apb_ready, apb_slverr);
      unknown++;
    end
  end

  initial begin
    int waited;

    // 13 clk and 5 pclk cycles, over the 10 and 4 that the resets need
    #100.0;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;

    // one read once the compute domain has left reset
    repeat (40) @(posedge clk);
    @(negedge pclk);
    apb_sel = 1'b1;
    @(negedge pclk);
    apb_enable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < 40);
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    if (waited >= 40) $error("the APB read after reset did not finish");
    $display("APB read after reset: %0d pclk cycles, slverr %b", waited, apb_slverr);

    repeat (20) @(posedge pclk);
    if (unknown) begin
      $error("control outputs were unknown after reset at %0d samples", unknown);
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end
endmodule
