module vpa_sequencer
  import vpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  output logic in_ready,
  input  logic [31:0] in_op,
  input  logic [31:0] in_src,
  input  logic [31:0] in_aux,
  input  logic [31:0] in_dst,
  input  logic kernel_accept,
  input  logic kernel_end,
  output logic kernel_start,
  output logic [3:0] start_opcode,
  output logic [2:0] start_func,
  output logic [5:0] start_shift,
  output logic [7:0] start_count,
  output logic [7:0] start_src_base,
  output logic [7:0] start_north,
  output logic [7:0] start_south,
  output logic [7:0] start_aux_base,
  output logic [7:0] start_dst_base,
  output logic [7:0] start_taps,
  output logic start_has_north,
  output logic start_has_south,
  output logic [2:0] start_act_bank,
  output logic start_src_weights,
  output logic start_dst_weights,
  output logic load_start,
  input  logic load_active,
  input  logic load_finish,
  output logic drain_start,
  input  logic drain_active,
  input  logic drain_pending,
  input  logic drain_finish,
  output logic kernel_busy,
  output logic load_busy,
  output logic drain_busy,
  output logic queued,
  output logic bad_op,
  output logic [2:0] ops_finished,
  output logic kernel_done,
  output logic [15:0] kernel_cycles,
  output logic kernel_is_conv
);


  // address range in the column space, or in the weight space
  typedef struct packed {
    logic valid;
    logic weights;
    logic [7:0] low;
    logic [7:0] high;
  } range_t;

  function automatic logic meets(input range_t first, input range_t second);
    return first.valid && second.valid && first.weights == second.weights && first.low <= second.high && second.low <= first.high;
  endfunction

  // decode of the accepted operation
  // descriptor indices, reserved bits and unrelated descriptor fields are not read
  /* verilator lint_off UNUSEDSIGNAL */
  op_word_t op;
  descriptor_t src;
  descriptor_t aux;
  descriptor_t dst;
  /* verilator lint_on UNUSEDSIGNAL */
  logic is_kernel;
  logic is_load;
  logic is_drain;
  logic is_walk;
  logic is_ewise;
  logic is_cnn;
  logic ewise_two_sources;
  logic [7:0] span;
  logic [7:0] second_low;
  logic [4:0][16:0] range_next;
  logic [4:0] range_valid_next;

  assign op = in_op;
  assign src = in_src;
  assign aux = in_aux;
  assign dst = in_dst;

  assign is_kernel = op.opcode >= OPC_CONV3X3 && op.opcode <= OPC_CNN;
  assign is_load = op.opcode == OPC_LOAD;
  assign is_drain = op.opcode == OPC_DRAIN;
  assign is_walk = op.opcode == OPC_CONV3X3 || op.opcode == OPC_WINDOW;
  assign is_ewise = op.opcode == OPC_EWISE;
  assign is_cnn = op.opcode == OPC_CNN;
  assign ewise_two_sources = is_ewise && op.func[2:1] != 2'b11;

  // counts of 0 stand for 256, which the 8-bit sums below handle as they wrap
  assign span = is_cnn ? aux.south * op.count : op.count;
  assign second_low = is_ewise ? aux.base : src.north;

  // ranges: source, strip above or second source, strip below, coefficients or weights, destination
  assign range_next[0] = {src.weights & is_drain, src.base, src.base + span - 8'd1};
  assign range_next[1] = {1'b0, second_low, second_low + op.count - 8'd1};
  assign range_next[2] = {1'b0, src.south, src.south + op.count - 8'd1};
  // WINDOW reads no second region, so this slot carries its register-file entry instead
  assign range_next[3] = {1'b1, op.opcode == OPC_WINDOW ? {5'd0, op.aux} : aux.base, aux.base + (is_cnn ? aux.south - 8'd1 : 8'd8)};
  assign range_next[4] = {dst.weights & is_load, dst.base, dst.base + op.count - 8'd1};

  assign range_valid_next[0] = is_kernel | is_drain;
  assign range_valid_next[1] = (is_walk & src.has_north) | ewise_two_sources;
  assign range_valid_next[2] = is_walk & src.has_south;
  assign range_valid_next[3] = op.opcode == OPC_CONV3X3 || is_cnn;
  assign range_valid_next[4] = is_load | (is_kernel & !(is_cnn & op.func[1]));

  // head of the queue
  logic head_valid;
  logic head_kernel;
  logic head_load;
  logic head_drain;
  logic head_bad;
  logic [4:0][16:0] head_bounds;
  logic [4:0] head_range_valid;
  logic head_take;
  logic head_leave;

  assign in_ready = !head_valid;
  assign head_take = in_valid & in_ready;

  vpa_register #(
    .WIDTH(1)
  ) u_head_valid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(head_take | head_leave),
    .d(head_take),
    .q(head_valid)
  );

  vpa_register #(
    .WIDTH(4 + 4 + 3 + 6 + 8 + 2 + 3 + 8 + 5 + 85)
  ) u_head (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(head_take),
    .d({is_kernel, is_load, is_drain, op.opcode > OPC_CNN, op.opcode, op.func, op.shift,
        op.count, src.has_north, src.has_south, src.abank, aux.south, range_valid_next, range_next}),
    .q({head_kernel, head_load, head_drain, head_bad, start_opcode, start_func, start_shift,
        start_count, start_has_north, start_has_south, start_act_bank, start_taps, head_range_valid, head_bounds})
  );

  assign start_src_base = head_bounds[0][15:8];
  assign start_north = head_bounds[1][15:8];
  assign start_south = head_bounds[2][15:8];
  assign start_aux_base = head_bounds[3][15:8];
  assign start_dst_base = head_bounds[4][15:8];
  assign start_src_weights = head_bounds[0][16];
  assign start_dst_weights = head_bounds[4][16];

  range_t [4:0] head_range;

  for (genvar index = 0; index < 5; index++) begin : g_head_range
    assign head_range[index] = {head_range_valid[index], head_bounds[index]};
  end

  // running kernels hold their ranges until their last bank write
  logic [1:0] context_valid;
  logic [1:0] context_conv;
  logic [1:0][4:0][16:0] context_bounds;
  logic [1:0][4:0] context_range_valid;
  logic [1:0][15:0] context_cycles;
  range_t [1:0][4:0] context_range;
  logic older;
  logic slot;
  logic release_older;

  assign slot = context_valid[0];
  assign release_older = kernel_end;

  for (genvar index = 0; index < 2; index++) begin : g_context
    logic fill;
    logic empty;

    assign fill = kernel_start & slot == 1'(index);
    assign empty = release_older & older == 1'(index);

    vpa_register #(
      .WIDTH(1)
    ) u_valid (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(fill | empty),
      .d(fill),
      .q(context_valid[index])
    );

    vpa_register #(
      .WIDTH(91)
    ) u_ranges (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(fill),
      .d({start_opcode == OPC_CONV3X3, head_range_valid, head_bounds}),
      .q({context_conv[index], context_range_valid[index], context_bounds[index]})
    );

    // counts from the first decision, which follows the start
    vpa_register #(
      .WIDTH(16)
    ) u_cycles (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(fill | context_valid[index]),
      .d(fill ? 16'd1 : context_cycles[index] + 16'd1),
      .q(context_cycles[index])
    );

    for (genvar part = 0; part < 5; part++) begin : g_part
      assign context_range[index][part] = {context_valid[index] & context_range_valid[index][part], context_bounds[index][part]};
    end
  end

  vpa_register #(
    .WIDTH(1)
  ) u_older (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(release_older | (kernel_start & context_valid == 2'b00)),
    .d(release_older ? !older : slot),
    .q(older)
  );

  // running LOAD and DRAIN
  logic [16:0] load_bounds;
  logic [16:0] drain_bounds;
  range_t load_range;
  range_t drain_range;

  vpa_register #(
    .WIDTH(17)
  ) u_load_range (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(load_start),
    .d(head_bounds[4]),
    .q(load_bounds)
  );

  vpa_register #(
    .WIDTH(17)
  ) u_drain_range (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(drain_start),
    .d(head_bounds[0]),
    .q(drain_bounds)
  );

  assign load_range = {load_active, load_bounds};
  assign drain_range = {drain_active, drain_bounds};

  // ordering: a later kernel never overtakes an earlier kernel's reads or writes in a bank,
  // so between kernels only a read of a pending write has to wait
  logic conflict;

  always_comb begin
    conflict = 1'b0;
    for (int part = 0; part < 4; part++) begin
      conflict = conflict | meets(head_range[part], load_range);
      for (int index = 0; index < 2; index++) begin
        conflict = conflict | meets(head_range[part], context_range[index][4]);
      end
    end
    conflict = conflict | meets(head_range[4], load_range) | meets(head_range[4], drain_range);
    if (head_load) begin
      for (int index = 0; index < 2; index++) begin
        for (int part = 0; part < 5; part++) begin
          conflict = conflict | meets(head_range[4], context_range[index][part]);
        end
      end
    end
  end

  // start in order
  logic plain_go;

  assign kernel_start = head_valid & head_kernel & !conflict & kernel_accept & context_valid != 2'b11;
  assign load_start = head_valid & head_load & !conflict & !load_active;
  assign drain_start = head_valid & head_drain & !conflict & !drain_active;
  assign plain_go = head_valid & !head_kernel & !head_load & !head_drain;
  assign head_leave = kernel_start | load_start | drain_start | plain_go;

  // status
  logic plain_finish;

  vpa_register #(
    .WIDTH(2)
  ) u_plain (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(plain_go | plain_finish),
    .d({plain_go, plain_go & head_bad}),
    .q({plain_finish, bad_op})
  );

  assign kernel_busy = |context_valid;
  assign load_busy = load_active;
  assign drain_busy = drain_active | drain_pending;
  assign queued = in_valid | head_valid;
  assign ops_finished = 3'(kernel_end) + 3'(load_finish) + 3'(drain_finish) + 3'(plain_finish);
  assign kernel_done = kernel_end;
  assign kernel_cycles = context_cycles[older];
  assign kernel_is_conv = context_conv[older];

endmodule
