module vpa_kernel_unit
  import vpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic [3:0] start_opcode,
  input  logic [2:0] start_func,
  input  logic [5:0] start_shift,
  input  logic [7:0] start_count,
  input  logic [7:0] start_src_base,
  input  logic [7:0] start_north,
  input  logic [7:0] start_south,
  input  logic [7:0] start_aux_base,
  input  logic [7:0] start_dst_base,
  input  logic [7:0] start_taps,
  input  logic start_has_north,
  input  logic start_has_south,
  input  logic [2:0] start_act_bank,
  output logic accept,
  output logic need_own,
  output logic need_north,
  output logic need_south,
  output logic need_next,
  output logic need_next_north,
  output logic need_next_south,
  output logic need_act,
  output logic need_weight,
  output logic need_weight_pair,
  output logic need_write,
  output logic [2:0] act_bank,
  input  logic grant,
  output uop_t issue_uop,
  output logic [3:0] issue_step,
  output logic issue_own,
  output logic [7:0] issue_own_addr,
  output logic issue_halo,
  output logic issue_has_north,
  output logic issue_has_south,
  output logic issue_first,
  output logic issue_last,
  output logic [7:0] issue_north_addr,
  output logic [7:0] issue_south_addr,
  output logic issue_weight,
  output logic issue_weight_pair,
  output logic [7:0] issue_weight_addr,
  output logic issue_act,
  output logic [7:0] issue_act_addr,
  output logic issue_write,
  output logic issue_end,
  output logic [7:0] issue_dst_addr
);

  localparam logic [5:0] ALU_SHIFT_LIMIT = 6'd15;

  // operation held for the whole kernel
  logic is_conv;
  logic is_window;
  logic is_ewise;
  logic is_cnn;
  logic ewise_mul;
  logic ewise_shift;
  logic keep;
  logic no_writeback;
  logic has_north;
  logic has_south;
  logic [2:0] alu;
  logic [5:0] shift;
  logic [7:0] count_last;
  logic [7:0] taps_last;
  logic [7:0] weight_base;

  logic start_window;
  logic start_ewise;
  logic [2:0] start_alu;
  logic [5:0] start_shift_field;

  assign start_window = start_opcode == OPC_WINDOW;
  assign start_ewise = start_opcode == OPC_EWISE;

  always_comb begin
    case (start_func)
      FN_SHL: start_alu = ALU_SHL;
      FN_ASR: start_alu = ALU_ASR;
      default: start_alu = start_func;
    endcase
    if (start_window) begin
      start_alu = start_func == FN_MIN ? ALU_MIN : ALU_MAX;
    end
  end

  // the ALU shifts use only the low four bits of the shift field
  assign start_shift_field = start_ewise && start_func[2:1] == 2'b11 && start_shift > ALU_SHIFT_LIMIT ? ALU_SHIFT_LIMIT : start_shift;

  vpa_register #(
    .WIDTH(46)
  ) u_operation (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(start),
    .d({start_opcode == OPC_CONV3X3, start_window, start_ewise, start_opcode == OPC_CNN, start_func == FN_MUL,
        start_func[2:1] == 2'b11, start_func[0], start_func[1], start_has_north, start_has_south, start_alu,
        start_shift_field, start_count - 8'd1, start_taps - 8'd1, start_aux_base, start_act_bank}),
    .q({is_conv, is_window, is_ewise, is_cnn, ewise_mul, ewise_shift, keep, no_writeback, has_north, has_south, alu,
        shift, count_last, taps_last, weight_base, act_bank})
  );

  // WINDOW keeps its running value in the register-file entry that the aux field names
  logic [2:0] window_entry;

  assign window_entry = weight_base[2:0];

  // progress through the program
  logic active;
  logic [3:0] step;
  logic [7:0] tap;
  logic [7:0] act_addr;
  logic [7:0] block;
  logic [7:0] own_addr;
  logic [7:0] aux_addr;
  logic [7:0] north_addr;
  logic [7:0] south_addr;
  logic [7:0] dst_addr;
  logic advance;
  logic step_last;
  logic block_first;
  logic block_last;
  logic kernel_last;
  logic [3:0] last_step;

  always_comb begin
    if (is_conv) begin
      last_step = 4'd9;
    end else if (is_window) begin
      last_step = 4'd10;
    end else begin
      last_step = ewise_shift ? 4'd3 : 4'd2;
    end
  end

  assign advance = active & grant;
  assign step_last = is_cnn ? tap == taps_last : step == last_step;
  assign block_first = block == 8'd0;
  assign block_last = block == count_last;
  assign kernel_last = step_last & block_last;
  assign accept = !active | (advance & kernel_last);

  vpa_register #(
    .WIDTH(1)
  ) u_active (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(start | (advance & kernel_last)),
    .d(start),
    .q(active)
  );

  vpa_register #(
    .WIDTH(4)
  ) u_step (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(start | (advance & !is_cnn)),
    .d(start | step_last ? 4'd0 : step + 4'd1),
    .q(step)
  );

  vpa_register #(
    .WIDTH(16)
  ) u_tap (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(start | (advance & is_cnn)),
    .d({start | step_last ? 8'd0 : tap + 8'd1, start ? start_src_base : act_addr + 8'd1}),
    .q({tap, act_addr})
  );

  vpa_register #(
    .WIDTH(48)
  ) u_block (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(start | (advance & step_last)),
    .d(start ? {8'd0, start_src_base, start_aux_base, start_north, start_south, start_dst_base}
             : {block + 8'd1, own_addr + 8'd1, aux_addr + 8'd1, north_addr + 8'd1, south_addr + 8'd1, dst_addr + 8'd1}),
    .q({block, own_addr, aux_addr, north_addr, south_addr, dst_addr})
  );

  // the 3x3 walk
  logic [2:0] walk_xsel;
  logic [3:0] conv_tap;

  always_comb begin
    case (step)
      4'd0: begin
        walk_xsel = XSEL_BANK;
        conv_tap = 4'd4;
      end
      4'd1: begin
        walk_xsel = XSEL_NORTH;
        conv_tap = 4'd1;
      end
      4'd2: begin
        walk_xsel = XSEL_HOLD;
        conv_tap = 4'd0;
      end
      4'd3: begin
        walk_xsel = XSEL_EAST;
        conv_tap = 4'd2;
      end
      4'd4: begin
        walk_xsel = XSEL_SOUTH;
        conv_tap = 4'd5;
      end
      4'd5: begin
        walk_xsel = XSEL_SOUTH;
        conv_tap = 4'd8;
      end
      4'd6: begin
        walk_xsel = XSEL_WEST;
        conv_tap = 4'd7;
      end
      4'd7: begin
        walk_xsel = XSEL_WEST;
        conv_tap = 4'd6;
      end
      4'd8: begin
        walk_xsel = XSEL_NORTH;
        conv_tap = 4'd3;
      end
      4'd9: begin
        walk_xsel = XSEL_NORTH;
        conv_tap = 4'd0;
      end
      default: begin
        walk_xsel = XSEL_ALU;
        conv_tap = 4'd0;
      end
    endcase
  end

  // micro-operation of the current step
  uop_t uop;
  logic window_fold;

  assign window_fold = step == 4'd2 || (step >= 4'd4 && step <= 4'd9);

  always_comb begin
    uop = '0;
    if (is_conv) begin
      if (step != 4'd2) begin
        uop.valid = 1'b1;
        uop.xsel = walk_xsel;
        uop.mac = step == 4'd0 ? MAC_START : MAC_ACCUMULATE;
        uop.msrc = MSRC_X_WEIGHT;
        uop.wb = step == 4'd9;
        uop.shift = shift;
      end
    end else if (is_window) begin
      uop.valid = 1'b1;
      uop.xsel = walk_xsel;
      if (step == 4'd1) begin
        uop.rf_we = 1'b1;
        uop.rf_wa = window_entry;
      end
      if (window_fold) begin
        uop.rf_we = 1'b1;
        uop.rf_wa = window_entry;
        uop.rf_wsrc = 1'b1;
        uop.alu = alu;
        uop.ra = window_entry;
      end
      if (step == 4'd10) begin
        uop.alu = alu;
        uop.ra = window_entry;
        uop.mac = MAC_START;
        uop.msrc = MSRC_X_PASS;
        uop.wb = 1'b1;
      end
    end else if (is_ewise) begin
      uop.valid = 1'b1;
      case (step)
        4'd0: begin
          uop.xsel = XSEL_BANK;
        end
        4'd1: begin
          uop.xsel = ewise_shift ? XSEL_HOLD : XSEL_BANK;
          uop.rf_we = 1'b1;
        end
        4'd2: begin
          if (ewise_mul) begin
            uop.mac = MAC_START;
            uop.msrc = MSRC_X_RF;
            uop.wb = 1'b1;
            uop.shift = shift;
          end else if (ewise_shift) begin
            uop.xsel = XSEL_ALU;
            uop.alu = alu;
            uop.shift = shift;
          end else begin
            uop.xsel = XSEL_ALU;
            uop.alu = alu;
            uop.mac = MAC_START;
            uop.msrc = MSRC_X_PASS;
            uop.wb = 1'b1;
          end
        end
        default: begin
          uop.mac = MAC_START;
          uop.msrc = MSRC_X_PASS;
          uop.wb = 1'b1;
        end
      endcase
    end else if (is_cnn) begin
      uop.valid = 1'b1;
      uop.asel = 1'b1;
      uop.mac = tap == 8'd0 && !keep ? MAC_START : MAC_ACCUMULATE;
      uop.msrc = MSRC_A_WEIGHT;
      uop.wb = step_last && !no_writeback;
      uop.shift = shift;
    end
  end

  // bank cycles that the step needs
  logic walk_load;

  assign walk_load = (is_conv | is_window) & step == 4'd0;

  assign need_own = active & (walk_load | (is_ewise & (step == 4'd0 | (step == 4'd1 & !ewise_shift))));
  assign need_north = active & walk_load & has_north;
  assign need_south = active & walk_load & has_south;
  assign need_next = active & walk_load & !block_last;
  assign need_next_north = need_next & has_north;
  assign need_next_south = need_next & has_south;
  assign need_act = active & is_cnn;
  assign need_weight = active & uop.valid & (is_conv | is_cnn);
  assign need_weight_pair = active & is_cnn;
  assign need_write = active & uop.wb;

  // issue record
  assign issue_uop = advance ? uop : '0;
  assign issue_step = (is_conv | is_window) ? step : 4'd0;
  assign issue_own = advance & need_own;
  assign issue_own_addr = is_ewise & step == 4'd1 ? aux_addr : own_addr;
  assign issue_halo = advance & walk_load;
  assign issue_has_north = has_north;
  assign issue_has_south = has_south;
  assign issue_first = block_first;
  assign issue_last = block_last;
  assign issue_north_addr = north_addr;
  assign issue_south_addr = south_addr;
  assign issue_weight = advance & need_weight;
  assign issue_weight_pair = is_cnn;
  assign issue_weight_addr = weight_base + (is_cnn ? tap : {4'd0, conv_tap});
  assign issue_act = advance & need_act;
  assign issue_act_addr = act_addr;
  assign issue_write = advance & need_write;
  assign issue_end = advance & kernel_last;
  assign issue_dst_addr = dst_addr;

endmodule
