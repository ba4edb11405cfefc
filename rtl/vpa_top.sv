module vpa_top
  import vpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic apb_sel,
  input  logic apb_enable,
  input  logic apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic apb_ready,
  output logic apb_slverr,
  input  logic op_valid,
  input  logic [31:0] op_data,
  output logic op_ready,
  input  logic pix_valid,
  input  logic [63:0] pix_data,
  output logic pix_ready,
  output logic res_valid,
  output logic [63:0] res_data,
  input  logic res_ready,
  input  logic scan_en,
  input  logic test_mode,
  // the top's own chains, scan_in[3:0], are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // resets
  // the bridge also samples logic_rst_n as data, through its own synchronizer
  logic mem_rst_n;
  /* verilator lint_off SYNCASYNCNET */
  logic logic_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  vpa_compute_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .mem_rst_n(mem_rst_n),
    .logic_rst_n(logic_rst_n)
  );

  // APB and configuration registers
  logic config_req;
  logic config_write;
  logic [9:0] config_addr;
  logic [31:0] config_wdata;
  logic config_ack;
  logic [31:0] config_rdata;
  logic config_error;
  logic [7:0][31:0] descriptors;
  logic kernel_busy;
  logic load_busy;
  logic drain_busy;
  logic queued;
  logic bad_op;
  logic [2:0] ops_finished;
  logic kernel_done;
  logic [15:0] kernel_cycles;
  logic kernel_is_conv;

  vpa_apb_bridge u_bridge (
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .req(config_req),
    .write(config_write),
    .addr(config_addr),
    .wdata(config_wdata),
    .ack(config_ack),
    .rdata(config_rdata),
    .error(config_error),
    .compute_rst_n(logic_rst_n)
  );

  vpa_config u_config (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .req(config_req),
    .write(config_write),
    .addr(config_addr),
    .wdata(config_wdata),
    .ack(config_ack),
    .rdata(config_rdata),
    .error(config_error),
    .descriptors(descriptors),
    .kernel_busy(kernel_busy),
    .load_busy(load_busy),
    .drain_busy(drain_busy),
    .queued(queued),
    .bad_op(bad_op),
    .ops_finished(ops_finished),
    .kernel_done(kernel_done),
    .kernel_cycles(kernel_cycles),
    .kernel_is_conv(kernel_is_conv)
  );

  // op stream
  logic op_out_valid;
  logic op_out_ready;
  logic [31:0] op_out_op;
  logic [31:0] op_out_src;
  logic [31:0] op_out_aux;
  logic [31:0] op_out_dst;

  vpa_op_input u_op_input (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_ready(op_ready),
    .descriptors(descriptors),
    .out_valid(op_out_valid),
    .out_ready(op_out_ready),
    .out_op(op_out_op),
    .out_src(op_out_src),
    .out_aux(op_out_aux),
    .out_dst(op_out_dst)
  );

  // sequencer
  logic kernel_accept;
  logic kernel_end;
  logic kernel_start;
  logic [3:0] start_opcode;
  logic [2:0] start_func;
  logic [5:0] start_shift;
  logic [7:0] start_count;
  logic [7:0] start_src_base;
  logic [7:0] start_north;
  logic [7:0] start_south;
  logic [7:0] start_aux_base;
  logic [7:0] start_dst_base;
  logic [7:0] start_taps;
  logic start_has_north;
  logic start_has_south;
  logic [2:0] start_act_bank;
  logic start_src_weights;
  logic start_dst_weights;
  logic load_start;
  logic load_active;
  logic load_finish;
  logic drain_start;
  logic drain_active;
  logic drain_pending;
  logic drain_finish;

  vpa_sequencer u_sequencer (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .in_valid(op_out_valid),
    .in_ready(op_out_ready),
    .in_op(op_out_op),
    .in_src(op_out_src),
    .in_aux(op_out_aux),
    .in_dst(op_out_dst),
    .kernel_accept(kernel_accept),
    .kernel_end(kernel_end),
    .kernel_start(kernel_start),
    .start_opcode(start_opcode),
    .start_func(start_func),
    .start_shift(start_shift),
    .start_count(start_count),
    .start_src_base(start_src_base),
    .start_north(start_north),
    .start_south(start_south),
    .start_aux_base(start_aux_base),
    .start_dst_base(start_dst_base),
    .start_taps(start_taps),
    .start_has_north(start_has_north),
    .start_has_south(start_has_south),
    .start_act_bank(start_act_bank),
    .start_src_weights(start_src_weights),
    .start_dst_weights(start_dst_weights),
    .load_start(load_start),
    .load_active(load_active),
    .load_finish(load_finish),
    .drain_start(drain_start),
    .drain_active(drain_active),
    .drain_pending(drain_pending),
    .drain_finish(drain_finish),
    .kernel_busy(kernel_busy),
    .load_busy(load_busy),
    .drain_busy(drain_busy),
    .queued(queued),
    .bad_op(bad_op),
    .ops_finished(ops_finished),
    .kernel_done(kernel_done),
    .kernel_cycles(kernel_cycles),
    .kernel_is_conv(kernel_is_conv)
  );

  // kernel decisions, ten cycles ahead of tile 0
  logic need_own;
  logic need_north;
  logic need_south;
  logic need_next;
  logic need_next_north;
  logic need_next_south;
  logic need_act;
  logic need_weight;
  logic need_weight_pair;
  logic need_write;
  logic [2:0] act_bank;
  logic grant;
  logic [7:0] stream_free;
  uop_t issue_uop;
  logic [3:0] issue_step;
  logic issue_own;
  logic [7:0] issue_own_addr;
  logic issue_halo;
  logic issue_has_north;
  logic issue_has_south;
  logic issue_first;
  logic issue_last;
  logic [7:0] issue_north_addr;
  logic [7:0] issue_south_addr;
  logic issue_weight;
  logic issue_weight_pair;
  logic [7:0] issue_weight_addr;
  logic issue_act;
  logic [7:0] issue_act_addr;
  logic issue_write;
  logic issue_end;
  logic [7:0] issue_dst_addr;

  vpa_kernel_unit u_kernel_unit (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .start(kernel_start),
    .start_opcode(start_opcode),
    .start_func(start_func),
    .start_shift(start_shift),
    .start_count(start_count),
    .start_src_base(start_src_base),
    .start_north(start_north),
    .start_south(start_south),
    .start_aux_base(start_aux_base),
    .start_dst_base(start_dst_base),
    .start_taps(start_taps),
    .start_has_north(start_has_north),
    .start_has_south(start_has_south),
    .start_act_bank(start_act_bank),
    .accept(kernel_accept),
    .need_own(need_own),
    .need_north(need_north),
    .need_south(need_south),
    .need_next(need_next),
    .need_next_north(need_next_north),
    .need_next_south(need_next_south),
    .need_act(need_act),
    .need_weight(need_weight),
    .need_weight_pair(need_weight_pair),
    .need_write(need_write),
    .act_bank(act_bank),
    .grant(grant),
    .issue_uop(issue_uop),
    .issue_step(issue_step),
    .issue_own(issue_own),
    .issue_own_addr(issue_own_addr),
    .issue_halo(issue_halo),
    .issue_has_north(issue_has_north),
    .issue_has_south(issue_has_south),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_north_addr(issue_north_addr),
    .issue_south_addr(issue_south_addr),
    .issue_weight(issue_weight),
    .issue_weight_pair(issue_weight_pair),
    .issue_weight_addr(issue_weight_addr),
    .issue_act(issue_act),
    .issue_act_addr(issue_act_addr),
    .issue_write(issue_write),
    .issue_end(issue_end),
    .issue_dst_addr(issue_dst_addr)
  );

  vpa_reservation u_reservation (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .need_own(need_own),
    .need_north(need_north),
    .need_south(need_south),
    .need_next(need_next),
    .need_next_north(need_next_north),
    .need_next_south(need_next_south),
    .need_act(need_act),
    .act_bank(act_bank),
    .need_weight(need_weight),
    .need_weight_pair(need_weight_pair),
    .need_write(need_write),
    .grant(grant),
    .stream_free(stream_free)
  );

  // skewed pipelines to the bank ports, feeders and tile 0
  uop_t op_into_array;
  logic [7:0] kernel_read;
  logic [COLUMNS-1:0] kernel_write;
  logic [7:0][7:0] kernel_addr;
  logic [COLUMNS-1:0] north_hold_load;
  logic [COLUMNS-1:0] north_hold_zero;
  logic [COLUMNS-1:0] south_hold_load;
  logic [COLUMNS-1:0] south_hold_zero;
  logic [COLUMNS-1:0] ext_load;
  logic ext_first;
  logic east_body_load;
  logic east_body_zero;
  logic east_top_load;
  logic east_top_zero;
  logic east_bottom_load;
  logic east_bottom_zero;
  logic [COLUMNS-1:0] step_valid;
  logic [COLUMNS-1:0][3:0] step;
  logic weight_load;
  logic weight_pair;
  logic act_load;
  logic [2:0] act_feed_bank;

  vpa_kernel_pipe u_kernel_pipe (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .issue_uop(issue_uop),
    .issue_step(issue_step),
    .issue_own(issue_own),
    .issue_own_addr(issue_own_addr),
    .issue_halo(issue_halo),
    .issue_has_north(issue_has_north),
    .issue_has_south(issue_has_south),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_north_addr(issue_north_addr),
    .issue_south_addr(issue_south_addr),
    .issue_weight(issue_weight),
    .issue_weight_pair(issue_weight_pair),
    .issue_weight_addr(issue_weight_addr),
    .issue_act(issue_act),
    .issue_act_addr(issue_act_addr),
    .issue_act_bank(act_bank),
    .issue_write(issue_write),
    .issue_end(issue_end),
    .issue_dst_addr(issue_dst_addr),
    .op_out(op_into_array),
    .bank_read(kernel_read),
    .bank_write(kernel_write),
    .bank_addr(kernel_addr),
    .north_hold_load(north_hold_load),
    .north_hold_zero(north_hold_zero),
    .south_hold_load(south_hold_load),
    .south_hold_zero(south_hold_zero),
    .ext_load(ext_load),
    .ext_first(ext_first),
    .east_body_load(east_body_load),
    .east_body_zero(east_body_zero),
    .east_top_load(east_top_load),
    .east_top_zero(east_top_zero),
    .east_bottom_load(east_bottom_load),
    .east_bottom_zero(east_bottom_zero),
    .step_valid(step_valid),
    .step(step),
    .weight_load(weight_load),
    .weight_pair(weight_pair),
    .act_load(act_load),
    .act_bank(act_feed_bank),
    .kernel_done(kernel_end)
  );

  // pixel stream and LOAD
  logic word_valid;
  logic [63:0] word_data;
  logic word_pop;
  logic [7:0] load_claim;
  logic [7:0] load_write;
  logic [7:0] load_addr;
  logic [63:0] load_data;

  vpa_pixel_input u_pixel_input (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_ready(pix_ready),
    .start(load_start),
    .start_count(start_count),
    .start_weights(start_dst_weights),
    .pop(word_pop),
    .word_valid(word_valid),
    .word_data(word_data)
  );

  vpa_load_engine u_load_engine (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .start(load_start),
    .start_base(start_dst_base),
    .start_count(start_count),
    .start_weights(start_dst_weights),
    .word_valid(word_valid),
    .word_data(word_data),
    .pop(word_pop),
    .stream_free(stream_free),
    .claim_bank(load_claim),
    .active(load_active),
    .finish(load_finish),
    .write(load_write),
    .write_addr(load_addr),
    .write_data(load_data)
  );

  // DRAIN and result stream
  logic drain_claim;
  logic drain_room;
  logic [7:0] drain_read;
  logic [7:0] drain_addr;
  logic drain_push;
  logic [2:0] drain_push_bank;
  logic drain_push_last;
  logic [7:0][63:0] band;

  vpa_drain_engine u_drain_engine (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .start(drain_start),
    .start_base(start_src_base),
    .start_count(start_count),
    .start_weights(start_src_weights),
    .stream_free(stream_free),
    .load_claim(load_claim),
    .room(drain_room),
    .claim(drain_claim),
    .active(drain_active),
    .read(drain_read),
    .read_addr(drain_addr),
    .push(drain_push),
    .push_bank(drain_push_bank),
    .push_last(drain_push_last)
  );

  vpa_result_output u_result_output (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .claim(drain_claim),
    .push(drain_push),
    .push_bank(drain_push_bank),
    .push_last(drain_push_last),
    .band(band),
    .room(drain_room),
    .pending(drain_pending),
    .finish(drain_finish),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready)
  );

  // bank ports
  logic [COLUMNS-1:0][63:0] tile_wdata;
  logic [COLUMNS-1:0] tile_wvalid;

  vpa_bank_port #(
    .COLUMN(1'b1)
  ) u_bank_0 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .mem_rst_n(mem_rst_n),
    .scan_en(scan_en),
    .kernel_read(kernel_read[0]),
    .kernel_write(kernel_write[0]),
    .kernel_addr(kernel_addr[0]),
    .load_write(load_write[0]),
    .load_addr(load_addr),
    .load_data(load_data),
    .drain_read(drain_read[0]),
    .drain_addr(drain_addr),
    .tile_wdata(tile_wdata[0]),
    .tile_wvalid(tile_wvalid[0]),
    .band(band[0])
  );

  vpa_bank_port #(
    .COLUMN(1'b1)
  ) u_bank_1 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .mem_rst_n(mem_rst_n),
    .scan_en(scan_en),
    .kernel_read(kernel_read[1]),
    .kernel_write(kernel_write[1]),
    .kernel_addr(kernel_addr[1]),
    .load_write(load_write[1]),
    .load_addr(load_addr),
    .load_data(load_data),
    .drain_read(drain_read[1]),
    .drain_addr(drain_addr),
    .tile_wdata(tile_wdata[1]),
    .tile_wvalid(tile_wvalid[1]),
    .band(band[1])
  );

  vpa_bank_port #(
    .COLUMN(1'b1)
  ) u_bank_2 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .mem_rst_n(mem_rst_n),
    .scan_en(scan_en),
    .kernel_read(kernel_read[2]),
    .kernel_write(kernel_write[2]),
    .kernel_addr(kernel_addr[2]),
    .load_write(load_write[2]),
    .load_addr(load_addr),
    .load_data(load_data),
    .drain_read(drain_read[2]),
    .drain_addr(drain_addr),
    .tile_wdata(tile_wdata[2]),
    .tile_wvalid(tile_wvalid[2]),
    .band(band[2])
  );

  vpa_bank_port #(
    .COLUMN(1'b1)
  ) u_bank_3 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .mem_rst_n(mem_rst_n),
    .scan_en(scan_en),
    .kernel_read(kernel_read[3]),
    .kernel_write(kernel_write[3]),
    .kernel_addr(kernel_addr[3]),
    .load_write(load_write[3]),
    .load_addr(load_addr),
    .load_data(load_data),
    .drain_read(drain_read[3]),
    .drain_addr(drain_addr),
    .tile_wdata(tile_wdata[3]),
    .tile_wvalid(tile_wvalid[3]),
    .band(band[3])
  );

  vpa_bank_port #(
    .COLUMN(1'b1)
  ) u_bank_4 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .mem_rst_n(mem_rst_n),
    .scan_en(scan_en),
    .kernel_read(kernel_read[4]),
    .kernel_write(kernel_write[4]),
    .kernel_addr(kernel_addr[4]),
    .load_write(load_write[4]),
    .load_addr(load_addr),
    .load_data(load_data),
    .drain_read(drain_read[4]),
    .drain_addr(drain_addr),
    .tile_wdata(tile_wdata[4]),
    .tile_wvalid(tile_wvalid[4]),
    .band(band[4])
  );

  vpa_bank_port #(
    .COLUMN(1'b1)
  ) u_bank_5 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .mem_rst_n(mem_rst_n),
    .scan_en(scan_en),
    .kernel_read(kernel_read[5]),
    .kernel_write(kernel_write[5]),
    .kernel_addr(kernel_addr[5]),
    .load_write(load_write[5]),
    .load_addr(load_addr),
    .load_data(load_data),
    .drain_read(drain_read[5]),
    .drain_addr(drain_addr),
    .tile_wdata(tile_wdata[5]),
    .tile_wvalid(tile_wvalid[5]),
    .band(band[5])
  );

  vpa_bank_port #(
    .COLUMN(1'b0)
  ) u_weight_0 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .mem_rst_n(mem_rst_n),
    .scan_en(scan_en),
    .kernel_read(kernel_read[6]),
    .kernel_write(1'b0),
    .kernel_addr(kernel_addr[6]),
    .load_write(load_write[6]),
    .load_addr(load_addr),
    .load_data(load_data),
    .drain_read(drain_read[6]),
    .drain_addr(drain_addr),
    .tile_wdata(64'd0),
    .tile_wvalid(1'b0),
    .band(band[6])
  );

  vpa_bank_port #(
    .COLUMN(1'b0)
  ) u_weight_1 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .mem_rst_n(mem_rst_n),
    .scan_en(scan_en),
    .kernel_read(kernel_read[7]),
    .kernel_write(1'b0),
    .kernel_addr(kernel_addr[7]),
    .load_write(load_write[7]),
    .load_addr(load_addr),
    .load_data(load_data),
    .drain_read(drain_read[7]),
    .drain_addr(drain_addr),
    .tile_wdata(64'd0),
    .tile_wvalid(1'b0),
    .band(band[7])
  );

  // feeders
  logic [COLUMNS-1:0][15:0] halo_north;
  logic [COLUMNS-1:0][15:0] halo_south;
  logic [COLUMNS-1:0][15:0] weight;
  logic [63:0] west_x;
  logic [63:0] east_x;
  logic [63:0] act_into_array;

  vpa_halo_feeder u_halo_feeder (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .band(band[COLUMNS-1:0]),
    .north_hold_load(north_hold_load),
    .north_hold_zero(north_hold_zero),
    .south_hold_load(south_hold_load),
    .south_hold_zero(south_hold_zero),
    .ext_load(ext_load),
    .ext_first(ext_first),
    .east_body_load(east_body_load),
    .east_body_zero(east_body_zero),
    .east_top_load(east_top_load),
    .east_top_zero(east_top_zero),
    .east_bottom_load(east_bottom_load),
    .east_bottom_zero(east_bottom_zero),
    .step_valid(step_valid),
    .step(step),
    .halo_north(halo_north),
    .halo_south(halo_south),
    .west_x(west_x),
    .east_x(east_x)
  );

  vpa_weight_feed u_weight_feed (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .load(weight_load),
    .pair(weight_pair),
    .band_low(band[COLUMNS]),
    .band_high(band[COLUMNS+1][31:0]),
    .weight(weight)
  );

  vpa_act_feed u_act_feed (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .load(act_load),
    .bank(act_feed_bank),
    .band(band[COLUMNS-1:0]),
    .act(act_into_array)
  );

  // tiles, west to east
  logic [COLUMNS-1:0][29:0] op_west;
  logic [COLUMNS-1:0][63:0] x_west;
  logic [COLUMNS-1:0][63:0] x_east;
  logic [COLUMNS-1:0][63:0] act_west;
  logic [COLUMNS-1:1][63:0] xe_out;
  logic [COLUMNS-1:1][63:0] x_out;
  logic [COLUMNS-1:1][63:0] act_out;
  logic [COLUMNS-1:1][29:0] op_out;

  assign op_west[0] = op_into_array;
  assign x_west[0] = west_x;
  assign act_west[0] = act_into_array;
  assign x_east[COLUMNS-1] = east_x;

  for (genvar column = 1; column < COLUMNS; column++) begin : g_link
    assign op_west[column] = op_out[column];
    assign x_west[column] = xe_out[column];
    assign act_west[column] = act_out[column];
    assign x_east[column-1] = x_out[column];
  end

  assign scan_out[3:0] = '0;

  // outputs that would leave the array at its west and east ends stay open
  /* verilator lint_off PINCONNECTEMPTY */

  vpa_tile u_tile_0 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .w_op_in(op_west[0]),
    .e_op_out(op_out[1]),
    .w_x_in(x_west[0]),
    .w_x_out(),
    .w_act_in(act_west[0]),
    .e_x_out(xe_out[1]),
    .e_x_in(x_east[0]),
    .e_act_out(act_out[1]),
    .n_rdata(band[0]),
    .n_wdata(tile_wdata[0]),
    .n_wvalid(tile_wvalid[0]),
    .n_halo_n(halo_north[0]),
    .n_halo_s(halo_south[0]),
    .n_weight(weight[0])
  );

  vpa_tile u_tile_1 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .w_op_in(op_west[1]),
    .e_op_out(op_out[2]),
    .w_x_in(x_west[1]),
    .w_x_out(x_out[1]),
    .w_act_in(act_west[1]),
    .e_x_out(xe_out[2]),
    .e_x_in(x_east[1]),
    .e_act_out(act_out[2]),
    .n_rdata(band[1]),
    .n_wdata(tile_wdata[1]),
    .n_wvalid(tile_wvalid[1]),
    .n_halo_n(halo_north[1]),
    .n_halo_s(halo_south[1]),
    .n_weight(weight[1])
  );

  vpa_tile u_tile_2 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .w_op_in(op_west[2]),
    .e_op_out(op_out[3]),
    .w_x_in(x_west[2]),
    .w_x_out(x_out[2]),
    .w_act_in(act_west[2]),
    .e_x_out(xe_out[3]),
    .e_x_in(x_east[2]),
    .e_act_out(act_out[3]),
    .n_rdata(band[2]),
    .n_wdata(tile_wdata[2]),
    .n_wvalid(tile_wvalid[2]),
    .n_halo_n(halo_north[2]),
    .n_halo_s(halo_south[2]),
    .n_weight(weight[2])
  );

  vpa_tile u_tile_3 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10]),
    .w_op_in(op_west[3]),
    .e_op_out(op_out[4]),
    .w_x_in(x_west[3]),
    .w_x_out(x_out[3]),
    .w_act_in(act_west[3]),
    .e_x_out(xe_out[4]),
    .e_x_in(x_east[3]),
    .e_act_out(act_out[4]),
    .n_rdata(band[3]),
    .n_wdata(tile_wdata[3]),
    .n_wvalid(tile_wvalid[3]),
    .n_halo_n(halo_north[3]),
    .n_halo_s(halo_south[3]),
    .n_weight(weight[3])
  );

  vpa_tile u_tile_4 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12]),
    .w_op_in(op_west[4]),
    .e_op_out(op_out[5]),
    .w_x_in(x_west[4]),
    .w_x_out(x_out[4]),
    .w_act_in(act_west[4]),
    .e_x_out(xe_out[5]),
    .e_x_in(x_east[4]),
    .e_act_out(act_out[5]),
    .n_rdata(band[4]),
    .n_wdata(tile_wdata[4]),
    .n_wvalid(tile_wvalid[4]),
    .n_halo_n(halo_north[4]),
    .n_halo_s(halo_south[4]),
    .n_weight(weight[4])
  );

  vpa_tile u_tile_5 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(scan_out[15:14]),
    .w_op_in(op_west[5]),
    .e_op_out(),
    .w_x_in(x_west[5]),
    .w_x_out(x_out[5]),
    .w_act_in(act_west[5]),
    .e_x_out(),
    .e_x_in(x_east[5]),
    .e_act_out(),
    .n_rdata(band[5]),
    .n_wdata(tile_wdata[5]),
    .n_wvalid(tile_wvalid[5]),
    .n_halo_n(halo_north[5]),
    .n_halo_s(halo_south[5]),
    .n_weight(weight[5])
  );

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
