`timescale 1ns/1ps

module vpa_tb;

  import vpa_tests_pkg::*;

  vpa_tb_if bus ();

  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic op_ready;
  logic pix_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic [15:0] scan_out;

  // clocks
  // they are made here and copied into the interface, because clocks toggled by
  // a class let Verilator sample the SRAM's read data after the SRAM has moved
  logic clk = 1'b0;
  logic pclk = 1'b0;
  real clk_half_ns;
  real pclk_half_ns;
  real pclk_phase_ns;
  int clock_seed;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_half_ns)) clk_half_ns = 7.5;
    if (!$value$plusargs("seed=%d", clock_seed)) clock_seed = 1;
    clk_half_ns = clk_half_ns / 2.0;
    pclk_half_ns = (20.0 + 0.001 * (1 + clock_seed % 17)) / 2.0;
    pclk_phase_ns = 1.1 + 0.37 * (clock_seed % 47);
  end

  always #(clk_half_ns) clk = ~clk;

  initial begin
    #(pclk_phase_ns);
    forever begin
      pclk = 1'b1;
      #(pclk_half_ns);
      pclk = 1'b0;
      #(pclk_half_ns);
    end
  end

  initial bus.clk = 1'b0;
  initial bus.pclk = 1'b0;
  always @(clk) bus.clk = clk;
  always @(pclk) bus.pclk = pclk;

  // the design's inputs, copied from the interface by this module's processes:
  // the simulator that runs the bench at sign-off does not always evaluate a
  // netlist's gates again when a class writes an interface member that they
  // read, so the design never reads the interface. The bench changes the
  // stream inputs at the falling edge of clk, and the APB inputs at the
  // falling edge of pclk or as presetn changes; each group is copied 1 ps
  // after such an event. The resets and test controls are copied 1 ps after
  // they change, and at the latest 1 ps after the next falling edge of clk,
  // which comes before the rising edge that the bench expects to see them.
  logic rst_n;
  logic presetn;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic op_valid;
  logic [31:0] op_data;
  logic pix_valid;
  logic [63:0] pix_data;
  logic res_ready;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;

  task automatic copy_streams();
    op_valid = bus.op_valid;
    op_data = bus.op_data;
    pix_valid = bus.pix_valid;
    pix_data = bus.pix_data;
    res_ready = bus.res_ready;
  endtask

  task automatic copy_apb();
    apb_sel = bus.apb_sel;
    apb_enable = bus.apb_enable;
    apb_write = bus.apb_write;
    apb_addr = bus.apb_addr;
    apb_wdata = bus.apb_wdata;
  endtask

  task automatic copy_controls();
    rst_n = bus.rst_n;
    presetn = bus.presetn;
    scan_en = bus.scan_en;
    test_mode = bus.test_mode;
    scan_in = bus.scan_in;
  endtask

  initial begin
    #0.001;
    copy_streams();
    copy_apb();
    copy_controls();
  end

  always @(negedge clk) begin
    #0.001;
    copy_streams();
  end

  always @(negedge pclk, bus.presetn) begin
    #0.001;
    copy_apb();
  end

  always @(negedge clk, bus.rst_n, bus.presetn, bus.scan_en, bus.test_mode, bus.scan_in) begin
    #0.001;
    copy_controls();
  end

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
    .op_ready(op_ready),
    .op_data(op_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  vpa_tests bench;

  // the bench reads the outputs here, because the simulator that runs the
  // bench at sign-off loops when design logic writes a member of an
  // interface that a class reaches
  always begin
    wait (bench != null);
    forever begin
      bench.apb_rdata = apb_rdata;
      bench.apb_ready = apb_ready;
      bench.apb_slverr = apb_slverr;
      bench.op_ready = op_ready;
      bench.pix_ready = pix_ready;
      bench.res_valid = res_valid;
      bench.res_data = res_data;
      bench.scan_out = scan_out;
      @(apb_rdata, apb_ready, apb_slverr, op_ready, pix_ready, res_valid, res_data, scan_out);
    end
  end

  initial begin
    bench = new(bus);
    bench.main();
  end

endmodule
