module vpa_config (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic req,
  input  logic write,
  input  logic [9:0] addr,
  input  logic [31:0] wdata,
  output logic ack,
  output logic [31:0] rdata,
  output logic error,
  output logic [7:0][31:0] descriptors,
  input  logic kernel_busy,
  input  logic load_busy,
  input  logic drain_busy,
  input  logic queued,
  input  logic bad_op,
  input  logic [2:0] ops_finished,
  input  logic kernel_done,
  input  logic [15:0] kernel_cycles,
  input  logic kernel_is_conv
);

  import vpa_pkg::*;

  // word offsets
  localparam logic [9:0] OFFSET_ID = 10'h000;
  localparam logic [9:0] OFFSET_STATUS = 10'h001;
  localparam logic [9:0] OFFSET_KCYCLES = 10'h002;
  localparam logic [9:0] OFFSET_CONVMAX = 10'h003;
  localparam logic [9:0] OFFSET_SCRATCH = 10'h004;
  localparam logic [6:0] OFFSET_DESC = 7'd2;

  localparam logic [31:0] ID_VALUE = {28'h5650410, 4'(PE_ROWS)};

  logic req_sync;
  logic perform;
  logic write_access;

  vpa_sync u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req),
    .q(req_sync)
  );

  assign perform = req_sync & !ack;
  assign write_access = perform & write;

  // decode
  logic hit_id;
  logic hit_status;
  logic hit_kcycles;
  logic hit_convmax;
  logic hit_scratch;
  logic hit_desc;
  logic mapped;

  assign hit_id = addr == OFFSET_ID;
  assign hit_status = addr == OFFSET_STATUS;
  assign hit_kcycles = addr == OFFSET_KCYCLES;
  assign hit_convmax = addr == OFFSET_CONVMAX;
  assign hit_scratch = addr == OFFSET_SCRATCH;
  assign hit_desc = addr[9:3] == OFFSET_DESC;
  assign mapped = hit_id | hit_status | hit_kcycles | hit_convmax | hit_scratch | hit_desc;

  // read data
  logic badop;
  logic [15:0] done_count;
  logic [15:0] kcycles;
  logic [15:0] convmax;
  logic [31:0] scratch;
  logic [3:0] busy;
  logic [31:0] status;
  logic [31:0] read_value;

  assign busy = {queued, drain_busy, load_busy, kernel_busy};
  // an operation that finishes in this cycle is no longer busy, so count it here too
  assign status = {done_count + 16'(ops_finished), 7'd0, badop, 3'd0, busy == 4'd0, busy};

  always_comb begin
    case (addr)
      OFFSET_ID: read_value = ID_VALUE;
      OFFSET_STATUS: read_value = status;
      OFFSET_KCYCLES: read_value = {16'd0, kcycles};
      OFFSET_CONVMAX: read_value = {16'd0, convmax};
      OFFSET_SCRATCH: read_value = scratch;
      default: read_value = hit_desc ? descriptors[addr[2:0]] : '0;
    endcase
  end

  // acknowledge
  logic ack_clk;

  vpa_clock_gate u_ack_gate (
    .clk(clk),
    .enable(req_sync ^ ack),
    .scan_en(scan_en),
    .gclk(ack_clk)
  );

  always_ff @(posedge ack_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

  // response
  logic response_clk;

  vpa_clock_gate u_response_gate (
    .clk(clk),
    .enable(perform),
    .scan_en(scan_en),
    .gclk(response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
      error <= 1'b0;
    end else begin
      rdata <= read_value;
      error <= !mapped;
    end
  end

  // badop, set wins over the clearing write
  logic badop_clear;
  logic badop_clk;

  assign badop_clear = write_access & hit_status & wdata[8];

  vpa_clock_gate u_badop_gate (
    .clk(clk),
    .enable(bad_op | badop_clear),
    .scan_en(scan_en),
    .gclk(badop_clk)
  );

  always_ff @(posedge badop_clk or negedge rst_n) begin
    if (!rst_n) begin
      badop <= 1'b0;
    end else begin
      badop <= bad_op;
    end
  end

  // finished operations
  logic done_clk;

  vpa_clock_gate u_done_gate (
    .clk(clk),
    .enable(ops_finished != 3'd0),
    .scan_en(scan_en),
    .gclk(done_clk)
  );

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_count <= '0;
    end else begin
      done_count <= done_count + 16'(ops_finished);
    end
  end

  // kernel cycles
  logic kcycles_clk;

  vpa_clock_gate u_kcycles_gate (
    .clk(clk),
    .enable(kernel_done),
    .scan_en(scan_en),
    .gclk(kcycles_clk)
  );

  always_ff @(posedge kcycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      kcycles <= '0;
    end else begin
      kcycles <= kernel_cycles;
    end
  end

  // convolution maximum, a convolution finishing with the clearing write counts after it
  logic conv_done;
  logic convmax_clear;
  logic convmax_load;
  logic convmax_clk;

  assign conv_done = kernel_done & kernel_is_conv;
  assign convmax_clear = write_access & hit_convmax;
  assign convmax_load = convmax_clear | (conv_done & (kernel_cycles > convmax));

  vpa_clock_gate u_convmax_gate (
    .clk(clk),
    .enable(convmax_load),
    .scan_en(scan_en),
    .gclk(convmax_clk)
  );

  always_ff @(posedge convmax_clk or negedge rst_n) begin
    if (!rst_n) begin
      convmax <= '0;
    end else begin
      convmax <= conv_done ? kernel_cycles : '0;
    end
  end

  // scratch
  logic scratch_clk;

  vpa_clock_gate u_scratch_gate (
    .clk(clk),
    .enable(write_access & hit_scratch),
    .scan_en(scan_en),
    .gclk(scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= wdata;
    end
  end

  // region descriptors
  for (genvar i = 0; i < 8; i++) begin : g_descriptor
    logic descriptor_clk;
    logic [31:0] descriptor;

    vpa_clock_gate u_descriptor_gate (
      .clk(clk),
      .enable(write_access & hit_desc & (addr[2:0] == 3'(i))),
      .scan_en(scan_en),
      .gclk(descriptor_clk)
    );

    always_ff @(posedge descriptor_clk or negedge rst_n) begin
      if (!rst_n) begin
        descriptor <= '0;
      end else begin
        descriptor <= wdata;
      end
    end

    assign descriptors[i] = descriptor;
  end

endmodule
