module vpa_bank_port #(
  parameter bit COLUMN = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic mem_rst_n,
  input  logic scan_en,
  input  logic kernel_read,
  input  logic kernel_write,
  input  logic [7:0] kernel_addr,
  input  logic load_write,
  input  logic [7:0] load_addr,
  input  logic [63:0] load_data,
  input  logic drain_read,
  input  logic [7:0] drain_addr,
  // weight banks take no result word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] tile_wdata,
  input  logic tile_wvalid,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0] band
);

  // result word from the tile
  logic [63:0] write_band;

  if (COLUMN) begin : g_write_band
    vpa_register #(
      .WIDTH(64)
    ) u_write_band (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(tile_wvalid),
      .d(tile_wdata),
      .q(write_band)
    );
  end else begin : g_no_write_band
    assign write_band = '0;
  end

  // next access, kernel or stream, never both
  logic access;
  logic write;
  logic read;
  logic [7:0] addr_next;
  logic [63:0] din_next;

  assign write = kernel_write | load_write;
  assign read = kernel_read | drain_read;
  assign access = write | read;
  assign addr_next = ({8{kernel_read | kernel_write}} & kernel_addr) | ({8{load_write}} & load_addr) | ({8{drain_read}} & drain_addr);
  assign din_next = kernel_write ? write_band : load_data;

  // SRAM pin registers, reset on clock edges so that no pin moves inside the sampling window
  logic men;
  logic wen;
  logic ren;
  logic [7:0] addr;
  logic [63:0] din;
  logic control_clk;
  logic addr_clk;
  logic din_clk;

  vpa_clock_gate u_control_gate (
    .clk(clk),
    .enable(!mem_rst_n | access | men),
    .scan_en(scan_en),
    .gclk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!mem_rst_n) begin
      men <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
    end else begin
      men <= access;
      wen <= write;
      ren <= read;
    end
  end

  vpa_clock_gate u_addr_gate (
    .clk(clk),
    .enable(!mem_rst_n | access),
    .scan_en(scan_en),
    .gclk(addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    if (!mem_rst_n) begin
      addr <= '0;
    end else begin
      addr <= addr_next;
    end
  end

  vpa_clock_gate u_din_gate (
    .clk(clk),
    .enable(!mem_rst_n | write),
    .scan_en(scan_en),
    .gclk(din_clk)
  );

  always_ff @(posedge din_clk) begin
    if (!mem_rst_n) begin
      din <= '0;
    end else begin
      din <= din_next;
    end
  end

  // SRAM
  logic [63:0] dout;

  vpa_sram u_sram (
    .clk(clk),
    .men(men),
    .wen(wen),
    .ren(ren),
    .addr(addr),
    .din(din),
    .dout(dout)
  );

  // read data beside the SRAM, then the band register
  logic read_done;
  logic read_held;
  logic [63:0] read_data;

  vpa_register #(
    .WIDTH(1)
  ) u_read_done (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load((men & ren) | read_done),
    .d(men & ren),
    .q(read_done)
  );

  vpa_register #(
    .WIDTH(64)
  ) u_read_data (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(read_done),
    .d(dout),
    .q(read_data)
  );

  vpa_register #(
    .WIDTH(1)
  ) u_read_held (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(read_done | read_held),
    .d(read_done),
    .q(read_held)
  );

  vpa_register #(
    .WIDTH(64)
  ) u_band (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(read_held),
    .d(read_data),
    .q(band)
  );

endmodule
