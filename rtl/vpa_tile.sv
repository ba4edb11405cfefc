module vpa_tile
  import vpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // scan_in reaches the chains only when they are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0] scan_out,
  input  logic [29:0] w_op_in,
  output logic [29:0] e_op_out,
  input  logic [63:0] w_x_in,
  output logic [63:0] w_x_out,
  input  logic [63:0] w_act_in,
  output logic [63:0] e_x_out,
  input  logic [63:0] e_x_in,
  output logic [63:0] e_act_out,
  input  logic [63:0] n_rdata,
  output logic [63:0] n_wdata,
  output logic n_wvalid,
  input  logic [15:0] n_halo_n,
  input  logic [15:0] n_halo_s,
  input  logic [15:0] n_weight
);

  localparam logic [5:0] SHIFT_LIMIT = 6'(ACC_BITS - 1);

  uop_t incoming;
  uop_t op;
  logic [UOP_BITS-1:1] op_fields;
  logic op_valid;
  logic [LANE_BITS-1:0] bank_word;
  logic [PIXEL_BITS-1:0] halo_north;
  logic [PIXEL_BITS-1:0] halo_south;
  logic [PIXEL_BITS-1:0] weight_in;
  logic input_clk;

  assign scan_out = '0;

  // op and north input registers
  assign incoming = w_op_in;

  vpa_clock_gate u_input_gate (
    .clk(clk),
    .enable(incoming.valid),
    .scan_en(scan_en),
    .gclk(input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_fields <= '0;
      bank_word <= '0;
      halo_north <= '0;
      halo_south <= '0;
      weight_in <= '0;
    end else begin
      op_fields <= incoming[UOP_BITS-1:1];
      bank_word <= n_rdata;
      halo_north <= n_halo_n;
      halo_south <= n_halo_s;
      weight_in <= n_weight;
    end
  end

  assign op = {op_fields, op_valid};
  assign e_op_out = op;

  // execute decode
  logic x_load;
  logic act_load;
  logic mac_issue;
  logic wb_issue;
  logic [RF_ENTRIES-1:0] rf_write;
  logic [5:0] shift_clamped;

  assign x_load = op.valid && op.xsel != XSEL_HOLD;
  assign act_load = op.valid && op.asel;
  assign mac_issue = op.valid && op.mac != MAC_NONE;
  assign wb_issue = op.valid && op.wb;
  assign shift_clamped = op.shift > SHIFT_LIMIT ? SHIFT_LIMIT : op.shift;

  for (genvar index = 0; index < RF_ENTRIES; index++) begin : g_rf_write
    assign rf_write[index] = op.valid && op.rf_we && op.rf_wa == 3'(index);
  end

  // pipeline valids, clocked while any of them is set or arriving so that each can clear
  logic x_loaded;
  logic product_load;
  logic product_wb;
  logic acc_load;
  logic acc_wb;
  logic result_load;
  logic wvalid;
  logic valid_busy;
  logic valid_clk;

  assign valid_busy = incoming.valid || op_valid || x_loaded || product_load || product_wb || acc_load || acc_wb || result_load || wvalid;

  vpa_clock_gate u_valid_gate (
    .clk(clk),
    .enable(valid_busy),
    .scan_en(scan_en),
    .gclk(valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      x_loaded <= 1'b0;
      product_load <= 1'b0;
      product_wb <= 1'b0;
      acc_load <= 1'b0;
      acc_wb <= 1'b0;
      result_load <= 1'b0;
      wvalid <= 1'b0;
    end else begin
      op_valid <= incoming.valid;
      x_loaded <= x_load;
      product_load <= mac_issue;
      product_wb <= wb_issue;
      acc_load <= product_load;
      acc_wb <= product_wb;
      result_load <= acc_wb;
      wvalid <= result_load;
    end
  end

  assign n_wvalid = wvalid;

  // product stage controls and the weight register
  logic [PIXEL_BITS-1:0] weight;
  logic [1:0] product_msrc;
  logic [2:0] product_rb;
  logic product_accumulate;
  logic product_clk;

  vpa_clock_gate u_product_gate (
    .clk(clk),
    .enable(mac_issue),
    .scan_en(scan_en),
    .gclk(product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= '0;
      product_msrc <= '0;
      product_rb <= '0;
      product_accumulate <= 1'b0;
    end else begin
      weight <= weight_in;
      product_msrc <= op.msrc;
      product_rb <= op.rb;
      product_accumulate <= op.mac != MAC_START;
    end
  end

  // accumulate stage control
  logic acc_accumulate;
  logic acc_clk;

  vpa_clock_gate u_acc_gate (
    .clk(clk),
    .enable(product_load),
    .scan_en(scan_en),
    .gclk(acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_accumulate <= 1'b0;
    end else begin
      acc_accumulate <= product_accumulate;
    end
  end

  // write-back shift, delayed to the result stage
  logic [5:0] product_shift;
  logic [5:0] acc_shift;
  logic [5:0] result_shift;
  logic product_shift_clk;
  logic acc_shift_clk;
  logic result_shift_clk;

  vpa_clock_gate u_product_shift_gate (
    .clk(clk),
    .enable(wb_issue),
    .scan_en(scan_en),
    .gclk(product_shift_clk)
  );

  always_ff @(posedge product_shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_shift <= '0;
    end else begin
      product_shift <= shift_clamped;
    end
  end

  vpa_clock_gate u_acc_shift_gate (
    .clk(clk),
    .enable(product_wb),
    .scan_en(scan_en),
    .gclk(acc_shift_clk)
  );

  always_ff @(posedge acc_shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_shift <= '0;
    end else begin
      acc_shift <= product_shift;
    end
  end

  vpa_clock_gate u_result_shift_gate (
    .clk(clk),
    .enable(acc_wb),
    .scan_en(scan_en),
    .gclk(result_shift_clk)
  );

  always_ff @(posedge result_shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_shift <= '0;
    end else begin
      result_shift <= acc_shift;
    end
  end

  // PE rows, row 0 at the north
  logic [PE_ROWS-1:0][PIXEL_BITS-1:0] bank_lane;
  logic [PE_ROWS-1:0][PIXEL_BITS-1:0] north_lane;
  logic [PE_ROWS-1:0][PIXEL_BITS-1:0] south_lane;
  logic [PE_ROWS-1:0][PIXEL_BITS-1:0] west_lane;
  logic [PE_ROWS-1:0][PIXEL_BITS-1:0] east_lane;
  logic [PE_ROWS-1:0][PIXEL_BITS-1:0] act_in_lane;
  logic [PE_ROWS-1:0][PIXEL_BITS-1:0] x_lane;
  logic [PE_ROWS-1:0][PIXEL_BITS-1:0] xe_lane;
  logic [PE_ROWS-1:0][PIXEL_BITS-1:0] act_lane;
  logic [PE_ROWS-1:0][PIXEL_BITS-1:0] result_lane;

  assign bank_lane = bank_word;
  assign west_lane = w_x_in;
  assign east_lane = e_x_in;
  assign act_in_lane = w_act_in;

  assign north_lane[0] = halo_north;
  assign south_lane[PE_ROWS-1] = halo_south;

  for (genvar row = 1; row < PE_ROWS; row++) begin : g_link
    assign north_lane[row] = x_lane[row-1];
    assign south_lane[row-1] = x_lane[row];
  end

  for (genvar row = 0; row < PE_ROWS; row++) begin : g_row
    vpa_pe u_pe (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .xsel(op.xsel),
      .x_load(x_load),
      .x_loaded(x_loaded),
      .act_load(act_load),
      .alu(op.alu),
      .alu_shift(op.shift[3:0]),
      .ra(op.ra),
      .rf_write(rf_write),
      .rf_wsrc(op.rf_wsrc),
      .bank(bank_lane[row]),
      .north(north_lane[row]),
      .south(south_lane[row]),
      .west(west_lane[row]),
      .east(east_lane[row]),
      .act_in(act_in_lane[row]),
      .product_load(product_load),
      .msrc(product_msrc),
      .rb(product_rb),
      .weight(weight),
      .acc_load(acc_load),
      .accumulate(acc_accumulate),
      .result_load(result_load),
      .result_shift(result_shift),
      .x(x_lane[row]),
      .xe(xe_lane[row]),
      .act(act_lane[row]),
      .result(result_lane[row])
    );
  end

  assign w_x_out = x_lane;
  assign e_x_out = xe_lane;
  assign e_act_out = act_lane;
  assign n_wdata = result_lane;

endmodule
