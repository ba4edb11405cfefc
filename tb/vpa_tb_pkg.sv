`timescale 1ns/1ps

package vpa_tb_pkg;

  import vpa_model_pkg::*;

  localparam bit [31:0] ID_VALUE = 32'h5650_4104;

  localparam int ADDR_ID = 'h000;
  localparam int ADDR_STATUS = 'h004;
  localparam int ADDR_KCYCLES = 'h008;
  localparam int ADDR_CONVMAX = 'h00C;
  localparam int ADDR_SCRATCH = 'h010;
  localparam int ADDR_DESC = 'h040;

  localparam int STATUS_KBUSY = 0;
  localparam int STATUS_LBUSY = 1;
  localparam int STATUS_DBUSY = 2;
  localparam int STATUS_QUEUED = 3;
  localparam int STATUS_IDLE = 4;
  localparam int STATUS_BADOP = 8;

  // pixel values: full range, small, or the 16-bit extremes
  function automatic bit [15:0] random_pixel(int style);
    int pick;
    pick = $urandom_range(99);
    case (style)
      1: return 16'($urandom_range(255));
      2: begin
        if (pick < 30) return 16'h7fff;
        if (pick < 60) return 16'h8000;
        if (pick < 70) return 16'h8001;
        if (pick < 80) return 16'h0000;
        return 16'($urandom);
      end
      3: return 16'(int'($urandom_range(2047)) - 1024);
      default: begin
        if (pick < 4) return 16'h7fff;
        if (pick < 8) return 16'h8000;
        if (pick < 12) return 16'h0000;
        if (pick < 40) return 16'(int'($urandom_range(511)) - 256);
        return 16'($urandom);
      end
    endcase
  endfunction

  function automatic bit [63:0] random_word(int style);
    bit [63:0] word;
    for (int lane = 0; lane < ROWS; lane++) word[16*lane +: 16] = random_pixel(style);
    return word;
  endfunction

  function automatic bit [63:0] lanes(longint v0, longint v1, longint v2, longint v3);
    bit [63:0] word;
    word[15:0] = v0[15:0];
    word[31:16] = v1[15:0];
    word[47:32] = v2[15:0];
    word[63:48] = v3[15:0];
    return word;
  endfunction

  function automatic int taps_of(bit [31:0] desc);
    return desc[23:16] == 0 ? 256 : int'(desc[23:16]);
  endfunction

  // micro-operations a kernel issues, the least that KCYCLES can count
  function automatic int kernel_uops(bit [31:0] word, bit [31:0] aux_desc);
    op_fields_t f;
    f = decode_op(word);
    case (f.opcode)
      OP_CONV3X3: return 10 * f.count;
      OP_WINDOW: return 11 * f.count;
      OP_EWISE: return (f.func == EW_SHL || f.func == EW_ASR ? 4 : 3) * f.count;
      OP_CNN: return taps_of(aux_desc) * f.count;
      default: return 0;
    endcase
  endfunction

  function automatic bit is_kernel(int opcode);
    return opcode == OP_CONV3X3 || opcode == OP_WINDOW || opcode == OP_EWISE || opcode == OP_CNN;
  endfunction

  // what the configuration registers must read

  class register_model;
    bit [31:0] desc[8];
    bit [31:0] scratch;
    int accepted;
    int accepted_real;
    int nop_counting;
    // BADOP: 0 clear, 1 set, 2 a reserved op is in flight, 3 a clear met one in flight
    int badop;
    int convmax_floor;
    bit convmax_exact;
    int convs_unseen;
    int last_kernel_uops;
    int last_kernel_opcode;
    bit kernel_seen;
    int errors;

    function new();
      errors = 0;
      nop_counting = -1;
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < 8; i++) desc[i] = '0;
      scratch = '0;
      accepted = 0;
      accepted_real = 0;
      badop = 0;
      convmax_floor = 0;
      convmax_exact = 1;
      convs_unseen = 0;
      last_kernel_uops = 0;
      last_kernel_opcode = -1;
      kernel_seen = 0;
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR %0t: %s", $time, message);
    endfunction

    function bit mapped(int address);
      int offset;
      offset = address & 'hffc;
      return offset == ADDR_ID || offset == ADDR_STATUS || offset == ADDR_KCYCLES || offset == ADDR_CONVMAX ||
             offset == ADDR_SCRATCH || (offset >= ADDR_DESC && offset < ADDR_DESC + 32);
    endfunction

    function void note_accept(bit [31:0] word);
      op_fields_t f;
      f = decode_op(word);
      accepted++;
      if (f.opcode != OP_NOP && f.opcode <= OP_CNN) accepted_real++;
      if (f.opcode > OP_CNN && badop != 3) badop = 2;
      if (is_kernel(f.opcode)) begin
        last_kernel_uops = kernel_uops(word, desc[f.aux]);
        last_kernel_opcode = f.opcode;
        kernel_seen = 1;
        if (f.opcode == OP_CONV3X3) convs_unseen++;
      end
    endfunction

    function void note_badop_clear();
      if (badop == 1) badop = 0;
      if (badop == 2) badop = 3;
    endfunction

    function void note_convmax_clear();
      convmax_floor = 0;
      convmax_exact = 1;
      convs_unseen = 0;
    endfunction

    // KCYCLES read once every operation has finished
    function void note_kcycles(int value, string where);
      int least;
      least = last_kernel_uops;
      if (value < least || value > 2 * least + 100)
        fail($sformatf("%s: KCYCLES %0d for a %s of %0d micro-operations", where, value, op_name(last_kernel_opcode), least));
      if (convs_unseen > 0) begin
        if (last_kernel_opcode == OP_CONV3X3 && value > convmax_floor) convmax_floor = value;
        if (convs_unseen > 1 || last_kernel_opcode != OP_CONV3X3) convmax_exact = 0;
        convs_unseen = 0;
      end
    endfunction

    // DONE once every accepted operation has finished; NOP and reserved
    // opcodes are counted or not, as the first idle read that can tell shows
    function void check_done(int done, string where);
      int all;
      int real_ops;
      all = accepted % 65536;
      real_ops = accepted_real % 65536;
      if (nop_counting < 0 && all != real_ops) begin
        if (done == all) nop_counting = 1;
        else if (done == real_ops) nop_counting = 0;
        if (nop_counting >= 0)
          $display("note: STATUS.DONE %s NOP and reserved operations", nop_counting == 1 ? "counts" : "does not count");
      end
      if (nop_counting == 0 ? done != real_ops : done != all)
        fail($sformatf("%s: STATUS.DONE %0d, expected %0d operations (%0d besides NOPs)", where, done, all, real_ops));
    endfunction

    function void check_status(bit [31:0] value, bit idle, string where);
      int done;
      done = value[31:16];
      if (value[STATUS_IDLE] != (value[3:0] == 0))
        fail($sformatf("%s: STATUS %h has IDLE %0d with busy bits %b", where, value, value[STATUS_IDLE], value[3:0]));
      if (badop <= 1 && value[STATUS_BADOP] != badop[0])
        fail($sformatf("%s: STATUS.BADOP %0d, expected %0d", where, value[STATUS_BADOP], badop));
      if (idle) begin
        if (value[3:0] != 0) fail($sformatf("%s: STATUS %h is busy after every operation has finished", where, value));
        if (badop == 2 && !value[STATUS_BADOP]) fail($sformatf("%s: STATUS.BADOP clear after a reserved opcode", where));
        if (badop >= 2) badop = value[STATUS_BADOP];
        check_done(done, where);
      end else if (done > accepted % 65536) begin
        fail($sformatf("%s: STATUS.DONE %0d exceeds the %0d operations accepted", where, done, accepted));
      end
    endfunction

  endclass

  // drivers, monitors and checkers around one vpa_top

  class vpa_bench;

    virtual vpa_tb_if bus;

    // outputs of the design, copied in by the top module
    logic [31:0] apb_rdata;
    logic apb_ready;
    logic apb_slverr;
    logic op_ready;
    logic pix_ready;
    logic res_valid;
    logic [63:0] res_data;
    logic [15:0] scan_out;

    // run settings
    real period_ns;
    real pclk_period_ns;
    real pclk_phase_ns;
    int seed;
    int corrupt;
    bit verbose;
    string test_name;
    longint watchdog_cycles;

    // checking state
    vpa_model model;
    register_model regs;
    int errors;
    int checked_words;
    int apb_accesses;

    // clock edges and the reset window seen by the design
    int clk_edges;
    int reset_fall_edge;
    int reset_rise_edge;
    bit reset_sampled_low;
    bit reset_asserted;
    bit reset_active;
    bit settled;
    int first_accept_edge;

    // op stream
    typedef struct {
      bit [31:0] word;
      string label;
    } op_entry_t;
    op_entry_t op_pending[$];
    bit op_transfer;
    int op_gap_percent;
    int ops_accepted;
    bit op_presenting;

    // pixel stream
    bit [63:0] pix_pending[$];
    bit pix_transfer;
    bit pix_presenting;
    int pix_gap_percent;
    int pix_stall_percent;
    int pix_stall_max;
    int pix_words;
    int pix_owed;
    bit pix_hold;
    int pix_edges[$];

    // result stream
    int res_ready_percent;
    int res_stall_percent;
    int res_stall_max;
    bit res_hold;
    int res_words;
    bit res_was_waiting;
    logic [63:0] res_data_waiting;
    int drain_done_edge[int];
    int res_edges[$];

    // APB
    bit [7:0] apb_desc_writing;
    real apb_setup_time;

    function new(virtual vpa_tb_if bus);
      this.bus = bus;
    endfunction

    // reporting

    function void fail(string message);
      errors++;
      $display("ERROR %0t: %s", $time, message);
    endfunction

    function int total_errors();
      return errors + model.errors + regs.errors;
    endfunction

    task finish_run();
      int all;
      all = total_errors();
      $display("summary: test %s seed %0d, %0d clk cycles, %0d operations, %0d pixel words, %0d result words (%0d checked), %0d APB accesses, %0d errors",
               test_name, seed, clk_edges, ops_accepted, pix_words, res_words, checked_words, apb_accesses, all);
      if (all == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

    // clocks


    // the reset takes effect three edges after the first edge that samples
    // rst_n low, and the first transfer after it may happen at the fifth edge
    // that samples rst_n high
    task count_edges();
      forever begin
        @(posedge bus.clk);
        clk_edges++;
        if (!bus.rst_n && !reset_sampled_low) begin
          reset_sampled_low = 1;
          reset_fall_edge = clk_edges;
        end
        if (bus.rst_n && reset_sampled_low) begin
          reset_sampled_low = 0;
          reset_rise_edge = clk_edges;
        end
        if (!reset_active && reset_asserted && reset_fall_edge > 0 && clk_edges == reset_fall_edge + 3) begin
          reset_active = 1;
          reset_took_effect();
        end
        if (reset_active && !reset_sampled_low && reset_rise_edge > reset_fall_edge && clk_edges >= reset_rise_edge + 3) begin
          reset_active = 0;
          reset_asserted = 0;
          first_accept_edge = -1;
        end
      end
    endtask

    // waits for a point just before the next rising edge of clk, where every
    // output has settled and every handshake is decided
    task before_edge();
      @(negedge bus.clk);
      #(period_ns / 2.0 - 0.05);
    endtask

    // resets

    // moves a reset edge off the clock edges so that the edge that samples it is known
    task clear_of_edges();
      real phase;
      real half;
      half = period_ns / 2.0;
      phase = $realtime - half * $floor($realtime / half);
      if (phase < 0.15 || phase > half - 0.15) #0.3;
    endtask

    function real rst_n_minimum();
      real by_clk;
      real by_pclk;
      by_clk = 10.0 * period_ns;
      by_pclk = 4.0 * pclk_period_ns;
      return (by_clk > by_pclk ? by_clk : by_pclk) + 0.05;
    endfunction

    function real presetn_minimum();
      real by_clk;
      real by_pclk;
      by_clk = 3.0 * period_ns;
      by_pclk = 2.0 * pclk_period_ns;
      return (by_clk > by_pclk ? by_clk : by_pclk) + 0.05;
    endfunction

    task assert_rst_n();
      clear_of_edges();
      reset_asserted = 1;
      bus.rst_n = 1'b0;
    endtask

    task release_rst_n();
      clear_of_edges();
      bus.rst_n = 1'b1;
    endtask

    // rst_n low for the given time, and back once the domain has left reset
    task pulse_rst_n(real length_ns);
      assert_rst_n();
      #(length_ns);
      release_rst_n();
      wait_out_of_reset();
    endtask

    task wait_out_of_reset();
      int limit;
      limit = 0;
      while (reset_active || reset_sampled_low || !bus.rst_n) begin
        @(posedge bus.clk);
        limit++;
        if (limit > 10000) begin
          fail("the compute domain never left reset");
          finish_run();
        end
      end
    endtask

    task pulse_presetn(real length_ns);
      bus.presetn = 1'b0;
      #(length_ns);
      bus.presetn = 1'b1;
    endtask

    // the bench side of a compute reset, at the edge where it takes effect
    function void reset_took_effect();
      model.compute_reset();
      regs.reset();
      op_pending.delete();
      op_transfer = 0;
      op_presenting = 0;
      pix_pending.delete();
      model.pixels.delete();
      pix_owed = 0;
      pix_transfer = 0;
      pix_presenting = 0;
      model.results.delete();
      res_was_waiting = 0;
    endfunction

    // no transfer may happen from the edge after the reset takes effect until
    // the domain leaves reset
    task watch_reset();
      forever begin
        before_edge();
        if (reset_active) begin
          if (op_ready !== 1'b0) fail($sformatf("op_ready is %b at edge %0d, in reset (rst_n sampled low at edge %0d)", op_ready, clk_edges + 1, reset_fall_edge));
          if (pix_ready !== 1'b0) fail($sformatf("pix_ready is %b at edge %0d, in reset", pix_ready, clk_edges + 1));
          if (res_valid !== 1'b0) fail($sformatf("res_valid is %b at edge %0d, in reset", res_valid, clk_edges + 1));
        end else if (settled && $isunknown({op_ready, pix_ready, res_valid})) begin
          fail($sformatf("unknown stream handshake: op_ready %b pix_ready %b res_valid %b", op_ready, pix_ready, res_valid));
        end
      end
    endtask

    // op stream source

    function void queue_op(bit [31:0] word, string label);
      op_entry_t entry;
      entry.word = word;
      entry.label = label;
      op_pending.push_back(entry);
    endfunction

    function bit names_desc(bit [31:0] word, int index);
      return word[27:25] == index || word[24:22] == index || word[21:19] == index;
    endfunction

    function bit desc_in_use(int index);
      foreach (op_pending[i]) if (names_desc(op_pending[i].word, index)) return 1;
      return 0;
    endfunction

    function void accept_op(op_entry_t entry);
      op_fields_t f;
      string label;
      f = decode_op(entry.word);
      ops_accepted++;
      if (first_accept_edge < 0) first_accept_edge = clk_edges + 1;
      if (reset_asserted) begin
        $display("note %0t: %s went in during a compute reset, so it is dropped", $time, entry.label);
        return;
      end
      label = $sformatf("op %0d %s", ops_accepted, entry.label);
      if (verbose) $display("%0t: accepted %s (%h)", $time, label, entry.word);
      if (f.opcode == OP_LOAD) pix_owed += (regs.desc[f.dst][26] ? 2 : COLUMNS) * f.count;
      regs.note_accept(entry.word);
      model.execute(entry.word, regs.desc, label);
    endfunction

    task op_source();
      forever begin
        @(negedge bus.clk);
        if (op_transfer) begin
          op_transfer = 0;
          op_presenting = 0;
        end
        if (!op_presenting && op_pending.size() > 0) begin
          bit blocked;
          blocked = 0;
          for (int i = 0; i < 8; i++) if (apb_desc_writing[i] && names_desc(op_pending[0].word, i)) blocked = 1;
          if (!blocked && $urandom_range(99) >= op_gap_percent) op_presenting = 1;
        end
        bus.op_valid = op_presenting;
        bus.op_data = op_presenting ? op_pending[0].word : 32'($urandom);
        #(period_ns / 2.0 - 0.05);
        if (op_presenting && bus.op_valid === 1'b1 && op_ready === 1'b1) begin
          op_transfer = 1;
          accept_op(op_pending.pop_front());
        end
      end
    endtask

    // pixel stream source

    task pix_source();
      int stall;
      stall = 0;
      forever begin
        @(negedge bus.clk);
        if (pix_transfer) begin
          pix_transfer = 0;
          pix_presenting = 0;
          void'(pix_pending.pop_front());
        end
        if (!pix_presenting) begin
          if (stall > 0) stall--;
          else if (pix_pending.size() > 0 && !pix_hold) begin
            if ($urandom_range(99) < pix_stall_percent) stall = $urandom_range(pix_stall_max);
            else if ($urandom_range(99) >= pix_gap_percent) pix_presenting = 1;
          end
        end
        bus.pix_valid = pix_presenting;
        bus.pix_data = pix_presenting ? pix_pending[0] : {$urandom, $urandom};
        #(period_ns / 2.0 - 0.05);
        if (pix_presenting && bus.pix_valid === 1'b1 && pix_ready === 1'b1) begin
          pix_transfer = 1;
          pix_words++;
          pix_edges.push_back(clk_edges + 1);
          if (pix_owed <= 0) fail($sformatf("pixel word %0d went in with no accepted LOAD waiting for it", pix_words));
          pix_owed--;
        end
      end
    endtask

    function void queue_pixels(bit [63:0] word);
      pix_pending.push_back(word);
      model.pixels.push_back(word);
    endfunction

    // result stream sink

    function string lane_report(bit [63:0] expected, bit [63:0] seen);
      string text;
      text = "";
      for (int row = 0; row < ROWS; row++)
        if (expected[16*row +: 16] != seen[16*row +: 16])
          text = {text, $sformatf(" row %0d expected %0d seen %0d;", row, $signed(expected[16*row +: 16]), $signed(seen[16*row +: 16]))};
      return text;
    endfunction

    function void check_result(logic [63:0] word);
      expected_word e;
      res_words++;
      if (model.results.size() == 0) begin
        fail($sformatf("result word %h arrived with no DRAIN word outstanding", word));
        return;
      end
      e = model.results.pop_front();
      if (e.last) drain_done_edge[e.drain_index] = clk_edges + 1;
      if ($isunknown(word)) begin
        fail($sformatf("DRAIN %0d word %0d (bank %0d address %0d) is unknown: %h", e.drain_index, e.word_index, e.bank, e.address, word));
        return;
      end
      if (e.known) begin
        checked_words++;
        if (word != e.value)
          fail($sformatf("DRAIN %0d word %0d, bank %0d address %0d: expected %h seen %h (%s), written by %s",
                         e.drain_index, e.word_index, e.bank, e.address, e.value, word, lane_report(e.value, word), e.origin));
      end else if (e.alternatives.size() > 0) begin
        bit found;
        found = 0;
        foreach (e.alternatives[i]) if (e.alternatives[i] == word) found = 1;
        checked_words++;
        if (!found) begin
          string options;
          options = "";
          foreach (e.alternatives[i]) options = {options, $sformatf(" %h", e.alternatives[i])};
          fail($sformatf("after reset, bank %0d address %0d holds %h, which is none of the values it may hold after the reset (%s), last written by %s",
                         e.bank, e.address, word, options, e.origin));
        end
        model.settle(e.bank, e.address, word);
      end
    endfunction

    task result_sink();
      int stall;
      stall = 0;
      forever begin
        @(negedge bus.clk);
        if (!settled) begin
          bus.res_ready = 1'b0;
        end else if (stall > 0) begin
          stall--;
          bus.res_ready = 1'b0;
        end else if (res_hold) begin
          bus.res_ready = 1'b0;
        end else if ($urandom_range(99) < res_stall_percent) begin
          stall = $urandom_range(res_stall_max);
          bus.res_ready = 1'b0;
        end else begin
          bus.res_ready = $urandom_range(99) < res_ready_percent;
        end
        #(period_ns / 2.0 - 0.05);
        if (settled && !reset_active && !reset_asserted) begin
          if (res_was_waiting && (res_valid !== 1'b1 || res_data !== res_data_waiting))
            fail($sformatf("res_valid or res_data changed before the word %h was taken", res_data_waiting));
        end
        res_was_waiting = 0;
        if (settled && res_valid === 1'b1 && bus.res_ready === 1'b1) begin
          res_edges.push_back(clk_edges + 1);
          check_result(res_data);
        end else if (res_valid === 1'b1) begin
          res_was_waiting = 1;
          res_data_waiting = res_data;
        end
      end
    endtask

    // APB master

    // one access; a presetn during it abandons the access as a reset master would
    // with immediate set, the setup phase meets the first rising edge of pclk
    task apb_access(input bit write, input int address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit slverr, output bit aborted, output int pclk_cycles,
                              input bit immediate = 0);
      int waited;
      aborted = 0;
      rdata = '0;
      slverr = 0;
      pclk_cycles = 0;
      if (!immediate || bus.pclk === 1'b1) @(negedge bus.pclk);
      apb_setup_time = $realtime;
      bus.apb_sel = 1'b1;
      bus.apb_enable = 1'b0;
      bus.apb_write = write;
      bus.apb_addr = address[11:0];
      bus.apb_wdata = write ? wdata : 32'($urandom);
      @(negedge bus.pclk);
      if (bus.presetn !== 1'b1) aborted = 1;
      bus.apb_enable = 1'b1;
      waited = 0;
      while (!aborted) begin
        #(pclk_period_ns / 2.0 - 0.05);
        pclk_cycles++;
        if (bus.presetn !== 1'b1) begin
          aborted = 1;
        end else if (apb_ready === 1'b1) begin
          rdata = apb_rdata;
          slverr = apb_slverr;
          if ($isunknown(apb_slverr) || (!write && $isunknown(apb_rdata)))
            fail($sformatf("APB %s at %h ended with slverr %b rdata %h", write ? "write" : "read", address, apb_slverr, apb_rdata));
          @(negedge bus.pclk);
          break;
        end else if (apb_ready !== 1'b0) begin
          fail($sformatf("apb_ready is %b", apb_ready));
        end
        @(negedge bus.pclk);
        waited++;
        if (waited > 400) begin
          fail($sformatf("APB %s at %h never completed", write ? "write" : "read", address));
          finish_run();
        end
      end
      bus.apb_sel = 1'b0;
      bus.apb_enable = 1'b0;
      apb_accesses++;
      if (verbose)
        $display("%0t: APB %s %h data %h slverr %0d%s, from %0t", $time, write ? "write" : "read", address, write ? wdata : rdata,
                 slverr, aborted ? " abandoned" : "", $rtoi(apb_setup_time * 1000));
    endtask

    // presetn abandons the access at once
    task watch_presetn();
      forever begin
        @(negedge bus.presetn);
        bus.apb_sel = 1'b0;
        bus.apb_enable = 1'b0;
        #0.5;
        if (bus.presetn === 1'b0 && apb_ready !== 1'b0)
          fail("apb_ready stayed 1 after presetn fell, so the bridge was not held in reset");
      end
    endtask

    // a read that must return the modelled value
    task apb_read_check(int address, bit idle, output bit [31:0] value);
      bit slverr;
      bit aborted;
      int cycles;
      apb_access(0, address, '0, value, slverr, aborted, cycles);
      check_read(address, value, slverr, idle);
    endtask

    function void check_read(int address, bit [31:0] value, bit slverr, bit idle);
      int offset;
      string where;
      offset = address & 'hffc;
      where = $sformatf("read of %h", address);
      if (!regs.mapped(address)) begin
        if (!slverr) fail($sformatf("%s: unmapped offset without apb_slverr", where));
        if (value != 0) fail($sformatf("%s: unmapped offset returned %h", where, value));
        return;
      end
      if (slverr) fail($sformatf("%s: apb_slverr on a mapped offset", where));
      case (offset)
        ADDR_ID: if (value != ID_VALUE) fail($sformatf("%s: ID %h, expected %h", where, value, ID_VALUE));
        ADDR_STATUS: regs.check_status(value, idle, where);
        ADDR_KCYCLES: if (value[31:16] != 0) fail($sformatf("%s: KCYCLES %h has bits above 15", where, value));
        ADDR_CONVMAX: begin
          if (value[31:16] != 0) fail($sformatf("%s: CONVMAX %h has bits above 15", where, value));
          if (idle && regs.convmax_exact && value != regs.convmax_floor)
            fail($sformatf("%s: CONVMAX %0d, expected %0d", where, value, regs.convmax_floor));
          if (value < regs.convmax_floor && regs.convmax_floor > 0)
            fail($sformatf("%s: CONVMAX %0d is below a CONV3X3 of %0d cycles", where, value, regs.convmax_floor));
        end
        ADDR_SCRATCH: if (value != regs.scratch) fail($sformatf("%s: SCRATCH %h, expected %h", where, value, regs.scratch));
        default: begin
          int index;
          index = (offset - ADDR_DESC) / 4;
          if (value != regs.desc[index]) fail($sformatf("%s: DESC%0d %h, expected %h", where, index, value, regs.desc[index]));
        end
      endcase
    endfunction

    // a write whose effect the register model follows
    task apb_write_check(int address, bit [31:0] value);
      bit slverr;
      bit aborted;
      bit [31:0] rdata;
      int cycles;
      int offset;
      int index;
      offset = address & 'hffc;
      index = (offset - ADDR_DESC) / 4;
      if (offset >= ADDR_DESC && offset < ADDR_DESC + 32) begin
        // an op naming this descriptor must not be on the stream while the write is in flight
        while (op_presenting && names_desc(bus.op_data, index)) @(negedge bus.clk);
        apb_desc_writing[index] = 1;
      end
      apb_access(1, address, value, rdata, slverr, aborted, cycles);
      apb_desc_writing = '0;
      if (!regs.mapped(address)) begin
        if (!slverr) fail($sformatf("write of %h: unmapped offset without apb_slverr", address));
        return;
      end
      if (slverr) fail($sformatf("write of %h: apb_slverr on a mapped offset", address));
      case (offset)
        ADDR_STATUS: if (value[STATUS_BADOP]) regs.note_badop_clear();
        ADDR_CONVMAX: regs.note_convmax_clear();
        ADDR_SCRATCH: regs.scratch = value;
        ADDR_ID, ADDR_KCYCLES: ;
        default: regs.desc[index] = value;
      endcase
    endtask

    // waits until at most the given number of ops are still to be accepted,
    // or, with a descriptor index, until none of them names it
    task wait_pending(int most, int index, string where);
      int limit;
      limit = 0;
      while (index >= 0 ? desc_in_use(index) : op_pending.size() > most) begin
        @(negedge bus.clk);
        limit++;
        if (limit > 30000) begin
          fail($sformatf("%s: the op stream stalled with %0d ops to go, the next being %s", where, op_pending.size(), op_pending[0].label));
          finish_run();
        end
      end
    endtask

    task set_desc(int index, bit [31:0] value);
      wait_pending(0, index, $sformatf("rewrite of DESC%0d", index));
      apb_write_check(ADDR_DESC + 4 * index, value);
    endtask

    // waiting for completion

    // every queued op accepted, every pixel taken and every drained word seen,
    // then STATUS.IDLE; the model's journal is cleared, as these ops are done
    task wait_idle(string where);
      bit [31:0] status;
      bit [31:0] value;
      int limit;
      limit = 0;
      while (op_pending.size() > 0 || pix_pending.size() > 0 || model.results.size() > 0) begin
        @(negedge bus.clk);
        limit++;
        if (limit > 60000) begin
          fail($sformatf("%s: stuck with %0d ops, %0d pixel words and %0d result words outstanding", where,
                         op_pending.size(), pix_pending.size(), model.results.size()));
          finish_run();
        end
      end
      do begin
        bit slverr;
        bit aborted;
        int cycles;
        apb_access(0, ADDR_STATUS, '0, status, slverr, aborted, cycles);
        if (slverr) fail($sformatf("%s: STATUS read ended with apb_slverr", where));
        limit++;
        if (limit > 60000) begin
          fail($sformatf("%s: STATUS.IDLE never set (STATUS %h)", where, status));
          finish_run();
        end
      end while (!status[STATUS_IDLE]);
      regs.check_status(status, 1, where);
      model.commit();
      if (regs.kernel_seen) begin
        apb_read_check(ADDR_KCYCLES, 1, value);
        regs.note_kcycles(value[15:0], where);
      end
    endtask

    // stream settings

    task streams_fast();
      op_gap_percent = 0;
      pix_gap_percent = 0;
      pix_stall_percent = 0;
      res_ready_percent = 100;
      res_stall_percent = 0;
    endtask

    task streams_random();
      op_gap_percent = 20;
      pix_gap_percent = 20;
      pix_stall_percent = 2;
      pix_stall_max = 20;
      res_ready_percent = 75;
      res_stall_percent = 2;
      res_stall_max = 20;
    endtask

    task watchdog();
      if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 200000;
      repeat (watchdog_cycles) @(posedge bus.clk);
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    endtask

  endclass

endpackage
