module vpa_regfile
  import vpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [RF_ENTRIES-1:0] write,
  input  logic [PIXEL_BITS-1:0] write_data,
  input  logic [2:0] read_addr_a,
  input  logic [2:0] read_addr_b,
  output logic [PIXEL_BITS-1:0] read_data_a,
  output logic [PIXEL_BITS-1:0] read_data_b
);

  logic [RF_ENTRIES-1:0][PIXEL_BITS-1:0] entries;

  for (genvar index = 0; index < RF_ENTRIES; index++) begin : g_entry
    logic entry_clk;
    logic [PIXEL_BITS-1:0] value;

    vpa_clock_gate u_gate (
      .clk(clk),
      .enable(write[index]),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= write_data;
      end
    end

    assign entries[index] = value;
  end

  assign read_data_a = entries[read_addr_a];
  assign read_data_b = entries[read_addr_b];

endmodule
