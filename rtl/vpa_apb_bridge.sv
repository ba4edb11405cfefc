module vpa_apb_bridge (
  input  logic pclk,
  input  logic presetn,
  input  logic test_mode,
  input  logic scan_en,
  input  logic apb_sel,
  input  logic apb_enable,
  input  logic apb_write,
  /* verilator lint_off UNUSEDSIGNAL */
  // byte offset bits are ignored
  input  logic [11:0] apb_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic apb_ready,
  output logic apb_slverr,
  output logic req,
  output logic write,
  output logic [9:0] addr,
  output logic [31:0] wdata,
  input  logic ack,
  input  logic [31:0] rdata,
  input  logic error,
  input  logic compute_rst_n
);

  logic bridge_rst_n;
  logic ack_sync;
  logic compute_running;

  vpa_reset_sync u_reset_sync (
    .clk(pclk),
    .rst_n(presetn),
    .test_mode(test_mode),
    .rst_n_out(bridge_rst_n)
  );

  vpa_sync u_ack_sync (
    .clk(pclk),
    .rst_n(bridge_rst_n),
    .d(ack),
    .q(ack_sync)
  );

  // no reset here, so the compute state is already known when presetn is released
  vpa_sync u_compute_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(compute_rst_n),
    .q(compute_running)
  );

  // handshake events
  logic [2:0] check;
  logic closing;
  logic idle;
  logic start;
  logic reject;
  logic capture;
  logic abort;
  logic fail;

  assign idle = !(req | (|check) | apb_ready | closing);
  assign start = idle & apb_sel & compute_running;
  assign reject = idle & apb_sel & !compute_running;
  assign capture = req & ack_sync & compute_running;
  assign abort = req & !compute_running;

  // a compute reset clears rdata and error without warning, so captured data is
  // trusted only once the reset synchronizer has sampled a full cycle past the capture
  assign fail = check[2] & !compute_running;

  // request
  logic request_clk;

  vpa_clock_gate u_request_gate (
    .clk(pclk),
    .enable(start),
    .scan_en(scan_en),
    .gclk(request_clk)
  );

  always_ff @(posedge request_clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      write <= 1'b0;
      addr <= '0;
      wdata <= '0;
    end else begin
      write <= apb_write;
      addr <= apb_addr[11:2];
      wdata <= apb_wdata;
    end
  end

  // control
  logic control_load;
  logic control_clk;

  assign control_load = (idle & apb_sel) | (req & (ack_sync | !compute_running)) | (|check) | apb_ready | (closing & !ack_sync);

  vpa_clock_gate u_control_gate (
    .clk(pclk),
    .enable(control_load),
    .scan_en(scan_en),
    .gclk(control_clk)
  );

  always_ff @(posedge control_clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      req <= 1'b0;
      check <= '0;
      apb_ready <= 1'b0;
      closing <= 1'b0;
    end else begin
      req <= start;
      check <= {check[1:0], capture};
      apb_ready <= reject | abort | check[2];
      closing <= (apb_ready | closing) & ack_sync;
    end
  end

  // response
  logic response_load;
  logic response_clk;

  assign response_load = capture | reject | abort | fail;

  vpa_clock_gate u_response_gate (
    .clk(pclk),
    .enable(response_load),
    .scan_en(scan_en),
    .gclk(response_clk)
  );

  always_ff @(posedge response_clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      apb_rdata <= '0;
      apb_slverr <= 1'b0;
    end else begin
      apb_rdata <= capture ? rdata : '0;
      apb_slverr <= capture ? error : 1'b1;
    end
  end

  // a transfer starts on apb_sel alone, and its ready pulse always falls in the access phase
  /* verilator lint_off SYNCASYNCNET */
  ready_in_access : assert property (@(posedge pclk) disable iff (presetn !== 1'b1) !apb_ready || (apb_sel && apb_enable));
  /* verilator lint_on SYNCASYNCNET */

endmodule
