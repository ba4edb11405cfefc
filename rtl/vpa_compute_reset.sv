module vpa_compute_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic mem_rst_n,
  output logic logic_rst_n
);

  logic rst_n_sync;
  logic mem_stage;
  logic logic_stage;

  // rst_n enters as data, so assertion and release both land on clk edges
  vpa_sync u_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(rst_n_sync)
  );

  // sram pin registers first, the rest one cycle later
  always_ff @(posedge clk) begin
    mem_stage <= rst_n_sync;
    logic_stage <= mem_stage;
  end

  // scan shift must not reset the domain
  assign mem_rst_n = mem_stage | test_mode;
  assign logic_rst_n = logic_stage | test_mode;

endmodule
