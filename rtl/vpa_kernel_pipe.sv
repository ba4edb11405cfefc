module vpa_kernel_pipe
  import vpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  uop_t issue_uop,
  input  logic [3:0] issue_step,
  input  logic issue_own,
  input  logic [7:0] issue_own_addr,
  input  logic issue_halo,
  input  logic issue_has_north,
  input  logic issue_has_south,
  input  logic issue_first,
  input  logic issue_last,
  input  logic [7:0] issue_north_addr,
  input  logic [7:0] issue_south_addr,
  input  logic issue_weight,
  input  logic issue_weight_pair,
  input  logic [7:0] issue_weight_addr,
  input  logic issue_act,
  input  logic [7:0] issue_act_addr,
  input  logic [2:0] issue_act_bank,
  input  logic issue_write,
  input  logic issue_end,
  input  logic [7:0] issue_dst_addr,
  output uop_t op_out,
  output logic [7:0] bank_read,
  output logic [COLUMNS-1:0] bank_write,
  output logic [7:0][7:0] bank_addr,
  output logic [COLUMNS-1:0] north_hold_load,
  output logic [COLUMNS-1:0] north_hold_zero,
  output logic [COLUMNS-1:0] south_hold_load,
  output logic [COLUMNS-1:0] south_hold_zero,
  output logic [COLUMNS-1:0] ext_load,
  output logic ext_first,
  output logic east_body_load,
  output logic east_body_zero,
  output logic east_top_load,
  output logic east_top_zero,
  output logic east_bottom_load,
  output logic east_bottom_zero,
  output logic [COLUMNS-1:0] step_valid,
  output logic [COLUMNS-1:0][3:0] step,
  output logic weight_load,
  output logic weight_pair,
  output logic act_load,
  output logic [2:0] act_bank,
  output logic kernel_done
);

  // stage s holds what was decided s cycles earlier, the op reaches tile 0 at stage 10,
  // and a request shown at stage s is on the SRAM pins at s + 1
  localparam int OP_STAGE = 10;
  localparam int HALO_STAGES = 15;
  localparam int WRITE_STAGES = 21;

  // micro-operation and its walk step
  logic [OP_STAGE-1:0] uop_valid;
  logic [OP_STAGE-1:0][UOP_BITS+2:0] uop_data;
  uop_t [OP_STAGE:1] stage_uop;
  logic [4:0] step_tail_valid;
  logic [4:0][3:0] step_tail;

  vpa_delay #(
    .WIDTH(UOP_BITS + 3),
    .DEPTH(OP_STAGE)
  ) u_uop (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(issue_uop.valid),
    .in_data({issue_uop[UOP_BITS-1:1], issue_step}),
    .valid(uop_valid),
    .data(uop_data)
  );

  for (genvar stage = 1; stage <= OP_STAGE; stage++) begin : g_stage_uop
    assign stage_uop[stage] = {uop_data[stage-1][UOP_BITS+2:4], uop_valid[stage-1]};
  end

  vpa_delay #(
    .WIDTH(4),
    .DEPTH(5)
  ) u_step_tail (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(uop_valid[OP_STAGE-1]),
    .in_data(uop_data[OP_STAGE-1][3:0]),
    .valid(step_tail_valid),
    .data(step_tail)
  );

  assign op_out = stage_uop[OP_STAGE];
  assign step_valid = {step_tail_valid, uop_valid[OP_STAGE-1]};
  assign step = {step_tail, uop_data[OP_STAGE-1][3:0]};

  // block load of the walk, with its halo flags
  logic [9:0] halo_head_valid;
  logic [9:0][19:0] halo_head;
  logic halo_middle_valid;
  logic [11:0] halo_middle;
  logic [3:0] halo_tail_valid;
  logic [3:0][3:0] halo_tail;

  vpa_delay #(
    .WIDTH(20),
    .DEPTH(10)
  ) u_halo_head (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(issue_halo),
    .in_data({issue_has_north, issue_has_south, issue_first, issue_last, issue_north_addr, issue_south_addr}),
    .valid(halo_head_valid),
    .data(halo_head)
  );

  vpa_delay #(
    .WIDTH(12),
    .DEPTH(1)
  ) u_halo_middle (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(halo_head_valid[9]),
    .in_data({halo_head[9][19:16], halo_head[9][7:0]}),
    .valid(halo_middle_valid),
    .data(halo_middle)
  );

  vpa_delay #(
    .WIDTH(4),
    .DEPTH(4)
  ) u_halo_tail (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(halo_middle_valid),
    .in_data(halo_middle[11:8]),
    .valid(halo_tail_valid),
    .data(halo_tail)
  );

  // every stage is listed, and each consumer taps the ones it needs
  /* verilator lint_off UNUSEDSIGNAL */
  logic [HALO_STAGES:1] halo_valid;
  logic [HALO_STAGES:1] halo_has_north;
  logic [HALO_STAGES:1] halo_has_south;
  logic [HALO_STAGES:1] halo_first;
  logic [HALO_STAGES:1] halo_last;
  logic [HALO_STAGES:1][3:0] halo_flags;
  logic [10:1][7:0] north_addr;
  logic [11:1][7:0] south_addr;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar stage = 1; stage <= 10; stage++) begin : g_halo_head
    assign halo_valid[stage] = halo_head_valid[stage-1];
    assign halo_flags[stage] = halo_head[stage-1][19:16];
    assign north_addr[stage] = halo_head[stage-1][15:8];
    assign south_addr[stage] = halo_head[stage-1][7:0];
  end

  assign halo_valid[11] = halo_middle_valid;
  assign halo_flags[11] = halo_middle[11:8];
  assign south_addr[11] = halo_middle[7:0];

  for (genvar stage = 12; stage <= HALO_STAGES; stage++) begin : g_halo_tail
    assign halo_valid[stage] = halo_tail_valid[stage-12];
    assign halo_flags[stage] = halo_tail[stage-12];
  end

  for (genvar stage = 1; stage <= HALO_STAGES; stage++) begin : g_halo_flags
    assign halo_has_north[stage] = halo_flags[stage][3];
    assign halo_has_south[stage] = halo_flags[stage][2];
    assign halo_first[stage] = halo_flags[stage][1];
    assign halo_last[stage] = halo_flags[stage][0];
  end

  // block word of each column
  // stages 6 to 11, and stage 9 for the next block
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] own_valid;
  logic [10:0][7:0] own_addr;
  /* verilator lint_on UNUSEDSIGNAL */

  vpa_delay #(
    .WIDTH(8),
    .DEPTH(11)
  ) u_own (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(issue_own),
    .in_data(issue_own_addr),
    .valid(own_valid),
    .data(own_addr)
  );

  // coefficients and weights
  // stage 5 only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] weight_valid;
  logic [4:0][8:0] weight_data;
  /* verilator lint_on UNUSEDSIGNAL */

  vpa_delay #(
    .WIDTH(9),
    .DEPTH(5)
  ) u_weight (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(issue_weight),
    .in_data({issue_weight_pair, issue_weight_addr}),
    .valid(weight_valid),
    .data(weight_data)
  );

  // activation word
  // stages 6 and 10 only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] act_valid;
  logic [5:0][10:0] act_data;
  logic [3:0] act_tail_valid;
  logic [3:0][2:0] act_tail;
  /* verilator lint_on UNUSEDSIGNAL */

  vpa_delay #(
    .WIDTH(11),
    .DEPTH(6)
  ) u_act (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(issue_act),
    .in_data({issue_act_bank, issue_act_addr}),
    .valid(act_valid),
    .data(act_data)
  );

  vpa_delay #(
    .WIDTH(3),
    .DEPTH(4)
  ) u_act_tail (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(act_valid[5]),
    .in_data(act_data[5][10:8]),
    .valid(act_tail_valid),
    .data(act_tail)
  );

  // result writes and the end of the kernel
  logic [WRITE_STAGES-1:0] write_valid;
  logic [WRITE_STAGES-1:0][9:0] write_data;
  logic done_next;

  vpa_delay #(
    .WIDTH(10),
    .DEPTH(WRITE_STAGES)
  ) u_write (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(issue_write | issue_end),
    .in_data({issue_write, issue_end, issue_dst_addr}),
    .valid(write_valid),
    .data(write_data)
  );

  assign done_next = write_valid[WRITE_STAGES-1] & write_data[WRITE_STAGES-1][8];

  vpa_register #(
    .WIDTH(1)
  ) u_done (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(done_next | kernel_done),
    .d(done_next),
    .q(kernel_done)
  );

  // column bank requests; the reservations keep them one at a time
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic north_read;
    logic south_read;
    logic own_read;
    logic act_read;
    logic next_own_read;
    logic next_north_read;
    logic next_south_read;
    logic write;
    logic [7:0] write_addr;

    assign north_read = halo_valid[2+column] & halo_has_north[2+column];
    assign south_read = halo_valid[3+column] & halo_has_south[3+column];
    assign own_read = own_valid[5+column];
    assign act_read = act_valid[5] & act_data[5][10:8] == 3'(column);
    assign write = write_valid[15+column] & write_data[15+column][9];
    assign write_addr = write_data[15+column][7:0];

    // next block's column 0, for EXT[6]
    if (column == 0) begin : g_next
      assign next_own_read = halo_valid[9] & !halo_last[9];
      assign next_north_read = halo_valid[10] & halo_has_north[10] & !halo_last[10];
      assign next_south_read = halo_valid[11] & halo_has_south[11] & !halo_last[11];
    end else begin : g_no_next
      assign next_own_read = 1'b0;
      assign next_north_read = 1'b0;
      assign next_south_read = 1'b0;
    end

    assign bank_read[column] = north_read | south_read | own_read | act_read | next_own_read | next_north_read | next_south_read;
    assign bank_write[column] = write;
    assign bank_addr[column] = ({8{north_read}} & north_addr[2+column])
                             | ({8{south_read}} & south_addr[3+column])
                             | ({8{own_read}} & own_addr[5+column])
                             | ({8{act_read}} & act_data[5][7:0])
                             | ({8{next_own_read}} & (own_addr[8] + 8'd1))
                             | ({8{next_north_read}} & (north_addr[10] + 8'd1))
                             | ({8{next_south_read}} & (south_addr[11] + 8'd1))
                             | ({8{write}} & write_addr);

    // halo holding and EXT loads
    assign north_hold_load[column] = halo_valid[6+column];
    assign north_hold_zero[column] = !halo_has_north[6+column];
    assign south_hold_load[column] = halo_valid[7+column];
    assign south_hold_zero[column] = !halo_has_south[7+column];
    assign ext_load[column] = halo_valid[10+column];
  end

  // weight bank requests
  assign bank_read[COLUMNS] = weight_valid[4];
  assign bank_read[COLUMNS+1] = weight_valid[4] & weight_data[4][8];
  assign bank_addr[COLUMNS] = weight_data[4][7:0];
  assign bank_addr[COLUMNS+1] = weight_data[4][7:0];

  // EXT[-1] and EXT[6]
  assign ext_first = halo_first[15];
  assign east_body_load = halo_valid[13];
  assign east_body_zero = halo_last[13];
  assign east_top_load = halo_valid[14];
  assign east_top_zero = halo_last[14] | !halo_has_north[14];
  assign east_bottom_load = halo_valid[15];
  assign east_bottom_zero = halo_last[15] | !halo_has_south[15];

  // weight and activation feeds
  assign weight_load = stage_uop[9].valid & stage_uop[9].mac != MAC_NONE & !stage_uop[9].msrc[1];
  assign weight_pair = stage_uop[9].msrc == MSRC_A_WEIGHT;
  assign act_load = act_tail_valid[3];
  assign act_bank = act_tail[3];

endmodule
