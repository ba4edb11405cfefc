`timescale 1ns/1ps

package vpa_tests_pkg;

  import vpa_model_pkg::*;
  import vpa_tb_pkg::*;

  class vpa_tests extends vpa_bench;

    function new(virtual vpa_tb_if bus);
      super.new(bus);
    endfunction

    // building blocks of the tests

    int desc_cursor;
    bit queued_cnn_last;

    function bit [31:0] column_region(int base, int north = 0, int south = 0, bit has_north = 0, bit has_south = 0);
      return encode_region(base, north, south, has_north, has_south, 0, 0);
    endfunction

    function bit [31:0] weight_region(int base, int taps = 0);
      return encode_region(base, 0, taps & 255, 0, 0, 1, 0);
    endfunction

    function bit [31:0] act_region(int base, int abank);
      return encode_region(base, $urandom_range(255), $urandom_range(255), $urandom_range(1), $urandom_range(1), 0, abank);
    endfunction

    function bit overlaps(int base1, int length1, int base2, int length2);
      return base1 < base2 + length2 && base2 < base1 + length1;
    endfunction

    // a descriptor slot that holds the value, written over APB unless one already does
    task place(bit [31:0] value, ref bit [7:0] taken, output int index);
      for (int i = 0; i < 8; i++) begin
        if (!taken[i] && regs.desc[i] == value) begin
          index = i;
          taken[i] = 1;
          return;
        end
      end
      do begin
        index = desc_cursor;
        desc_cursor = (desc_cursor + 1) % 8;
      end while (taken[index]);
      taken[index] = 1;
      set_desc(index, value);
    endtask

    task issue(int opcode, bit [31:0] src, bit [31:0] aux, bit [31:0] dst, int shift, int func, int count, string label);
      bit [7:0] taken;
      int s;
      int a;
      int d;
      bit uses_aux;
      taken = '0;
      s = $urandom_range(7);
      a = $urandom_range(7);
      d = $urandom_range(7);
      uses_aux = opcode == OP_CONV3X3 || opcode == OP_CNN || (opcode == OP_EWISE && func != EW_SHL && func != EW_ASR);
      if (opcode == OP_DRAIN || is_kernel(opcode)) place(src, taken, s);
      if (uses_aux) place(aux, taken, a);
      if (opcode == OP_LOAD || is_kernel(opcode)) place(dst, taken, d);
      if (is_kernel(opcode)) queued_cnn_last = opcode == OP_CNN;
      queue_op(encode_op(opcode, s, a, d, shift, func, count & 255), label);
    endtask

    task load(bit [31:0] dst, int count, ref bit [63:0] words[$], input string label);
      int expected;
      expected = (dst[26] ? 2 : COLUMNS) * (count == 0 ? 256 : count);
      if (words.size() != expected) fail($sformatf("%s: %0d words given for %0d", label, words.size(), expected));
      foreach (words[i]) queue_pixels(words[i]);
      issue(OP_LOAD, 0, 0, dst, $urandom_range(63), $urandom_range(7), count, label);
    endtask

    task load_random(bit [31:0] dst, int count, int style, string label);
      bit [63:0] words[$];
      int total;
      total = (dst[26] ? 2 : COLUMNS) * (count == 0 ? 256 : count);
      for (int i = 0; i < total; i++) words.push_back(random_word(style < 0 ? $urandom_range(3) : style));
      load(dst, count, words, label);
    endtask

    task drain(bit [31:0] src, int count, string label);
      issue(OP_DRAIN, src, 0, 0, $urandom_range(63), $urandom_range(7), count, label);
    endtask

    task kernel(int opcode, bit [31:0] src, bit [31:0] aux, bit [31:0] dst, int shift, int func, int count, string label);
      issue(opcode, src, aux, dst, shift, func, count, label);
    endtask

    task fill_banks(int style);
      load_random(column_region(0), 0, style, "LOAD of every column bank word");
      load_random(weight_region(0), 0, style, "LOAD of every weight bank word");
    endtask

    task drain_all(string where);
      drain(column_region(0), 0, $sformatf("DRAIN of every column bank word (%s)", where));
      drain(weight_region(0), 0, $sformatf("DRAIN of every weight bank word (%s)", where));
    endtask

    task reserved_op(int opcode);
      queue_op(encode_op(opcode, $urandom_range(7), $urandom_range(7), $urandom_range(7), $urandom_range(63), $urandom_range(7), $urandom_range(255)),
               $sformatf("reserved opcode %0d", opcode));
    endtask

    // a legal random kernel: writes never meet the reads of the same operation,
    // except EWISE exactly in place
    typedef struct {
      int opcode;
      bit [31:0] src;
      bit [31:0] aux;
      bit [31:0] dst;
      int shift;
      int func;
      int count;
    } kernel_t;

    function int random_count(int largest);
      int pick;
      int count;
      pick = $urandom_range(99);
      if (pick < 20) count = 1;
      else if (pick < 35) count = 2;
      else if (pick < 75) count = 3 + $urandom_range(6);
      else if (pick < 93) count = 10 + $urandom_range(22);
      else count = 32 + $urandom_range(32);
      return count > largest ? largest : count;
    endfunction

    function int random_shift(int typical);
      int pick;
      pick = $urandom_range(99);
      if (pick < 8) return 0;
      if (pick < 12) return 39;
      if (pick < 16) return 40 + $urandom_range(23);
      if (pick < 20) return 1;
      return $urandom_range(typical);
    endfunction

    function kernel_t random_kernel(int opcode, int count);
      kernel_t k;
      int base;
      int north;
      int south;
      int dst;
      bit has_north;
      bit has_south;
      bit found;
      k.opcode = opcode;
      k.count = count;
      k.func = $urandom_range(7);
      k.shift = random_shift(12);
      found = 0;
      case (opcode)
        OP_CONV3X3, OP_WINDOW: begin
          if (opcode == OP_WINDOW) k.func = 3 + $urandom_range(1);
          base = $urandom_range(256 - count);
          north = $urandom_range(256 - count);
          south = $urandom_range(256 - count);
          has_north = $urandom_range(9) < 7;
          has_south = $urandom_range(9) < 7;
          for (int tries = 0; tries < 200 && !found; tries++) begin
            dst = $urandom_range(256 - count);
            found = !overlaps(dst, count, base, count) && !(has_north && overlaps(dst, count, north, count)) &&
                    !(has_south && overlaps(dst, count, south, count));
          end
          if (!found) begin
            has_north = 0;
            has_south = 0;
            dst = base >= count ? 0 : base + count;
          end
          k.src = column_region(base, north, south, has_north, has_south);
          k.src[31:27] = 5'($urandom);
          k.aux = opcode == OP_CONV3X3 ? weight_region($urandom_range(247), $urandom_range(255)) : 32'($urandom);
          k.dst = column_region(dst, $urandom_range(255), $urandom_range(255), $urandom_range(1), $urandom_range(1));
        end
        OP_EWISE: begin
          int second;
          bit shifts;
          shifts = k.func == EW_SHL || k.func == EW_ASR;
          if (k.func == EW_MUL) k.shift = random_shift(20);
          base = $urandom_range(256 - count);
          second = $urandom_range(256 - count);
          if (!shifts && $urandom_range(3) == 0) second = base;
          for (int tries = 0; tries < 200 && !found; tries++) begin
            dst = $urandom_range(256 - count);
            if ($urandom_range(3) == 0) dst = base;
            else if (!shifts && $urandom_range(4) == 0) dst = second;
            found = (dst == base || !overlaps(dst, count, base, count)) &&
                    (shifts || dst == second || !overlaps(dst, count, second, count)) &&
                    (shifts || dst != base || second == base || !overlaps(base, count, second, count)) &&
                    (shifts || dst != second || second == base || !overlaps(base, count, second, count));
          end
          if (!found) begin
            second = base;
            dst = base;
          end
          k.src = column_region(base, $urandom_range(255), $urandom_range(255), $urandom_range(1), $urandom_range(1));
          k.aux = column_region(second, $urandom_range(255), $urandom_range(255), $urandom_range(1), $urandom_range(1));
          k.dst = column_region(dst);
        end
        default: begin
          int taps;
          int pick;
          int length;
          int slack;
          int first_gap;
          int second_gap;
          pick = $urandom_range(99);
          if (pick < 15) taps = 1;
          else if (pick < 25) taps = 2;
          else if (pick < 75) taps = 3 + $urandom_range(13);
          else if (pick < 95) taps = 16 + $urandom_range(48);
          else taps = 200 + $urandom_range(55);
          while (k.count > 1 && (taps + 1) * k.count > 256) k.count--;
          length = taps * k.count;
          slack = 256 - length - k.count;
          first_gap = $urandom_range(slack);
          second_gap = $urandom_range(slack - first_gap);
          if ($urandom_range(1)) begin
            base = first_gap;
            dst = base + length + second_gap;
          end else begin
            dst = first_gap;
            base = dst + k.count + second_gap;
          end
          k.func = $urandom_range(3);
          if (!queued_cnn_last) k.func = k.func & CNN_NOWB;
          k.shift = random_shift(30);
          k.src = act_region(base, $urandom_range(5));
          k.aux = weight_region($urandom_range(256 - taps), taps);
          k.dst = column_region(dst);
        end
      endcase
      return k;
    endfunction

    task issue_kernel(kernel_t k, string label);
      kernel(k.opcode, k.src, k.aux, k.dst, k.shift, k.func, k.count, label);
    endtask

    function string describe(kernel_t k);
      return $sformatf("%s func %0d shift %0d count %0d src %h aux %h dst %h", op_name(k.opcode), k.func, k.shift, k.count, k.src, k.aux, k.dst);
    endfunction

    // drains the written region of a kernel
    task drain_result(kernel_t k, string label);
      if (k.opcode == OP_CNN && (k.func & CNN_NOWB) != 0) return;
      drain(column_region(k.dst[7:0]), k.count, label);
    endtask

    // reads STATUS while work is running
    task status_snapshot(output bit [31:0] value);
      apb_read_check(ADDR_STATUS, 0, value);
    endtask

    task wait_cycles(int cycles);
      repeat (cycles) @(posedge bus.clk);
    endtask

    // model self-test: the wavefront against the direct formulas

    task test_model();
      vpa_model own;
      int runs;
      bit [31:0] value;
      own = new();
      if (corrupt == 2) own.corrupt_feed = 1;
      for (int b = 0; b < BANKS; b++)
        for (int w = 0; w < WORDS; w++) own.poke(b, w, random_word($urandom_range(3)));
      runs = 0;
      for (int i = 0; i < 400; i++) begin
        kernel_t k;
        int pick;
        bit [31:0] desc[8];
        bit [31:0] word;
        pick = $urandom_range(99);
        k = random_kernel(pick < 30 ? OP_CONV3X3 : pick < 45 ? OP_WINDOW : pick < 75 ? OP_EWISE : OP_CNN, random_count(64));
        if (k.opcode == OP_CNN && !own.keep_defined) k.func = k.func & ~CNN_KEEP;
        foreach (desc[j]) desc[j] = 32'($urandom);
        desc[1] = k.src;
        desc[2] = k.aux;
        desc[5] = k.dst;
        word = encode_op(k.opcode, 1, 2, 5, k.shift, k.func, k.count);
        own.execute(word, desc, $sformatf("self-test %0d %s", i, describe(k)));
        queued_cnn_last = k.opcode == OP_CNN;
        runs++;
        if (i % 50 == 49)
          for (int w = 0; w < WORDS; w++) own.poke($urandom_range(BANKS - 1), w, random_word($urandom_range(3)));
      end
      $display("model self-test: %0d kernels, %0d wavefront cycles, %0d differences between wavefront and formulas",
               runs, own.cycles, own.mismatches);
      errors += own.errors;

      // a short round trip through the banks, which also carries the corrupted word of +corrupt=1
      load_random(column_region(40), 4, -1, "LOAD for the round trip");
      drain(column_region(40), 4, "DRAIN of the round trip");
      wait_idle("round trip");
      apb_read_check(ADDR_ID, 1, value);
    endtask

    // every operation and function on random data

    task test_kernels();
      kernel_t k;
      int plan[$];
      fill_banks(-1);

      // each function, each halo case and the count edges once
      for (int func = 0; func < 8; func++) begin
        k = random_kernel(OP_EWISE, func < 4 ? 1 : 2 + func);
        k.func = func;
        issue_kernel(k, describe(k));
        drain_result(k, "result of the kernel before");
      end
      for (int halo = 0; halo < 4; halo++) begin
        k = random_kernel(OP_CONV3X3, halo == 0 ? 1 : halo == 1 ? 2 : 5 + halo);
        k.src[24] = halo[0];
        k.src[25] = halo[1];
        issue_kernel(k, describe(k));
        drain_result(k, "result of the kernel before");
        k = random_kernel(OP_WINDOW, halo == 3 ? 1 : 3 + halo);
        k.func = 3 + halo % 2;
        k.src[24] = halo[1];
        k.src[25] = halo[0];
        issue_kernel(k, describe(k));
        drain_result(k, "result of the kernel before");
      end
      for (int func = 0; func < 4; func++) begin
        k = random_kernel(OP_CNN, 1 + func);
        k.func = func;
        issue_kernel(k, describe(k));
        drain_result(k, "result of the kernel before");
      end
      wait_idle("directed kernels");

      // random mix, with loads, drains and reserved opcodes among them
      for (int i = 0; i < 36; i++) begin
        int pick;
        pick = $urandom_range(99);
        if (pick < 12) begin
          int count;
          int base;
          count = random_count(32);
          base = $urandom_range(256 - count);
          if ($urandom_range(3) == 0) load_random(weight_region(base), count, -1, "LOAD of weights");
          else load_random(column_region(base), count, -1, "LOAD");
        end else if (pick < 18) begin
          int count;
          count = random_count(64);
          drain(column_region($urandom_range(256 - count)), count, "DRAIN");
        end else if (pick < 21) begin
          if ($urandom_range(1)) reserved_op(7 + $urandom_range(8));
          else queue_op(encode_op(OP_NOP, $urandom_range(7), $urandom_range(7), $urandom_range(7), $urandom_range(63), $urandom_range(7), $urandom_range(255)), "NOP");
        end else begin
          k = random_kernel(pick < 45 ? OP_CONV3X3 : pick < 60 ? OP_WINDOW : pick < 80 ? OP_EWISE : OP_CNN, random_count(64));
          issue_kernel(k, describe(k));
          if ($urandom_range(9) < 6) drain_result(k, "result of the kernel before");
        end
        if (i % 9 == 8) begin
          bit [31:0] value;
          wait_idle($sformatf("random kernels, step %0d", i));
          if (regs.badop == 1) apb_write_check(ADDR_STATUS, 32'h100);
          apb_read_check(ADDR_STATUS, 1, value);
        end
      end
      wait_idle("random kernels");
      drain_all("end of the kernels run");
      wait_idle("final drain");
    endtask

    // sustained workload: 64-block strips, then 32-block strips overlapped

    task image_strip(int count, int row, ref bit [63:0] words[$]);
      words.delete();
      for (int b = 0; b < count; b++)
        for (int c = 0; c < COLUMNS; c++) begin
          bit [63:0] word;
          for (int r = 0; r < ROWS; r++) begin
            int x;
            int y;
            int value;
            x = 6 * b + c;
            y = 4 * row + r;
            value = ((x / 9 + y / 7) % 2 == 0 ? 180 : 40) + (x * 3 + y * 5) % 23 + $urandom_range(15);
            word[16*r +: 16] = 16'(value);
          end
          words.push_back(word);
        end
    endtask

    task coefficients(int base, int c0, int c1, int c2, int c3, int c4, int c5, int c6, int c7, int c8, string label);
      bit [63:0] words[$];
      int values[9];
      values = '{c0, c1, c2, c3, c4, c5, c6, c7, c8};
      foreach (values[i]) begin
        words.push_back(lanes(values[i], $urandom, $urandom, $urandom));
        words.push_back(random_word(0));
      end
      load(weight_region(base, 9), 9, words, label);
    endtask

    // the edge at which the last word of DRAIN number index arrived
    task wait_drain(int index, output int edge_index);
      int limit;
      limit = 0;
      while (!drain_done_edge.exists(index)) begin
        @(negedge bus.clk);
        limit++;
        if (limit > 50000) begin
          fail($sformatf("DRAIN %0d never finished", index));
          finish_run();
        end
      end
      edge_index = drain_done_edge[index];
    endtask

    task test_workload();
      bit [63:0] words[$];
      bit [31:0] value;
      int strip[5];
      int conv_cycles;
      int edges[$];
      int first_drain;
      real rate64;
      real rate32;
      streams_fast();

      coefficients(0, 1, 2, 1, 2, 4, 2, 1, 2, 1, "smoothing coefficients");
      coefficients(16, -1, 0, 1, -2, 0, 2, -1, 0, 1, "horizontal gradient coefficients");
      coefficients(32, 0, -1, 0, -1, 4, -1, 0, -1, 0, "Laplacian coefficients");
      for (int row = 0; row < 3; row++) begin
        image_strip(64, row, words);
        load(column_region(64 * row), 64, words, $sformatf("LOAD of image strip %0d", row));
      end
      wait_idle("workload setup");

      // convolutions of 64 blocks on resident data, with EWISE between
      kernel(OP_CONV3X3, column_region(64, 0, 128, 1, 1), weight_region(0), column_region(192), 4, 0, 64, "CONV3X3 smoothing, 64 blocks");
      drain(column_region(192), 64, "DRAIN of the smoothed strip");
      kernel(OP_CONV3X3, column_region(64, 0, 128, 1, 1), weight_region(16), column_region(192), 0, 0, 64, "CONV3X3 gradient, 64 blocks");
      kernel(OP_EWISE, column_region(192), column_region(64), column_region(192), 0, EW_ABSDIFF, 64, "EWISE absdiff, 64 blocks");
      drain(column_region(192), 64, "DRAIN of the gradient difference");
      kernel(OP_CONV3X3, column_region(64), weight_region(0), column_region(0), 3, 0, 64, "CONV3X3 smoothing without halos");
      kernel(OP_CONV3X3, column_region(64), weight_region(32), column_region(128), 1, 0, 64, "CONV3X3 Laplacian without halos");
      kernel(OP_CONV3X3, column_region(64), weight_region(16), column_region(192), 2, 0, 64, "CONV3X3 gradient without halos");
      kernel(OP_WINDOW, column_region(64), 0, column_region(192), 0, 4, 64, "WINDOW max, 64 blocks");
      kernel(OP_EWISE, column_region(0), column_region(128), column_region(0), 0, EW_MAX, 64, "EWISE max in place");
      for (int region = 0; region < 4; region++) drain(column_region(64 * region), 64, $sformatf("DRAIN of region %0d", region));
      wait_idle("convolutions of 64 blocks");

      apb_read_check(ADDR_CONVMAX, 1, value);
      conv_cycles = value[15:0];
      $display("FIGURE conv3x3_cycles %0d", conv_cycles);
      if (conv_cycles > 700) fail($sformatf("a CONV3X3 of 64 blocks took %0d cycles, over the limit of 700", conv_cycles));
      if (conv_cycles < 640) fail($sformatf("CONVMAX %0d is below the 640 micro-operations of a CONV3X3 of 64 blocks", conv_cycles));

      // 64-block strips: load, convolve and drain in four regions
      for (int i = 0; i < 3; i++) strip[i] = i;
      for (int row = 0; row < 3; row++) begin
        image_strip(64, row, words);
        load(column_region(64 * row), 64, words, $sformatf("LOAD of strip %0d", row));
      end
      wait_idle("64-block strips set up");
      first_drain = model.drains;
      for (int s = 1; s <= 3; s++) begin
        int above;
        int own;
        int below;
        above = 64 * ((s - 1) % 3);
        own = 64 * (s % 3);
        below = 64 * ((s + 1) % 3);
        kernel(OP_CONV3X3, column_region(own, above, below, 1, 1), weight_region(0), column_region(192), 4, 0, 64,
               $sformatf("CONV3X3 of strip %0d", s));
        drain(column_region(192), 64, $sformatf("DRAIN of strip %0d", s));
        if (s < 3) begin
          image_strip(64, s + 2, words);
          load(column_region(above), 64, words, $sformatf("LOAD of strip %0d", s + 2));
        end
      end
      for (int s = 0; s < 3; s++) begin
        int edge_index;
        wait_drain(first_drain + s, edge_index);
        edges.push_back(edge_index);
      end
      wait_idle("64-block strips");
      rate64 = real'(edges[2] - edges[0]) / 128.0;
      $display("FIGURE strip64_cycles %0d", (edges[2] - edges[0]) / 2);

      // 32-block strips: the next strip loads and the last result drains while a kernel runs
      edges.delete();
      for (int row = 0; row < 3; row++) begin
        image_strip(32, row, words);
        load(column_region(32 * row), 32, words, $sformatf("LOAD of short strip %0d", row));
      end
      wait_idle("32-block strips set up");
      first_drain = model.drains;
      for (int s = 1; s <= 6; s++) begin
        int above;
        int own;
        int below;
        int result;
        above = 32 * ((s - 1) % 5);
        own = 32 * (s % 5);
        below = 32 * ((s + 1) % 5);
        result = 160 + 32 * (s % 2);
        kernel(OP_CONV3X3, column_region(own, above, below, 1, 1), weight_region(16), column_region(result), 1, 0, 32,
               $sformatf("CONV3X3 of short strip %0d", s));
        if (s > 1) drain(column_region(160 + 32 * ((s - 1) % 2)), 32, $sformatf("DRAIN of short strip %0d", s - 1));
        image_strip(32, s + 2, words);
        load(column_region(32 * ((s + 2) % 5)), 32, words, $sformatf("LOAD of short strip %0d", s + 2));
      end
      drain(column_region(160), 32, "DRAIN of short strip 6");
      for (int s = 0; s < 6; s++) begin
        int edge_index;
        wait_drain(first_drain + s, edge_index);
        edges.push_back(edge_index);
      end
      wait_idle("32-block strips");
      rate32 = real'(edges[4] - edges[0]) / 128.0;
      $display("FIGURE strip32_cycles %0d", (edges[4] - edges[0]) / 4);
      $display("sustained rate: %0.2f cycles per block on 64-block strips (load, convolve, drain in turn), %0.2f on 32-block strips (overlapped)",
               rate64, rate32);
      if (rate32 > rate64) $display("note: the overlapped 32-block strips were no faster than the 64-block strips");

      stream_rates();
      kernel_rate(OP_CONV3X3, 0, 10, "CONV3X3");
      kernel_rate(OP_EWISE, EW_SHL, 4, "EWISE shl");
      kernel_rate(OP_EWISE, EW_ASR, 4, "EWISE asr");
    endtask

    // kernel rates

    // a kernel running alone whose program needs no bank cycle twice issues one
    // micro-operation per cycle, so each block adds exactly its program length to KCYCLES
    task kernel_rate(int opcode, int func, int length, string name);
      bit [31:0] value;
      int cycles[2];
      int counts[2];
      counts = '{32, 64};
      foreach (counts[i]) begin
        if (opcode == OP_CONV3X3)
          kernel(opcode, column_region(0, 64, 128, 1, 1), weight_region(0), column_region(192), 4, 0, counts[i], $sformatf("%s of %0d blocks alone", name, counts[i]));
        else
          kernel(opcode, column_region(0), 32'($urandom), column_region(192), 3, func, counts[i], $sformatf("%s of %0d blocks alone", name, counts[i]));
        wait_idle($sformatf("%s alone", name));
        apb_read_check(ADDR_KCYCLES, 1, value);
        cycles[i] = value[15:0];
      end
      if (cycles[1] - cycles[0] != length * (counts[1] - counts[0]))
        fail($sformatf("%s alone took %0d cycles for %0d blocks and %0d for %0d, not %0d cycles per block",
                       name, cycles[0], counts[0], cycles[1], counts[1], length));
    endtask

    // stream rates

    // a LOAD or DRAIN alone, with its partner ready throughout, moves its N words in N consecutive cycles
    task rate_case(bit is_load, bit [31:0] region, int count, inout int words_total, inout int cycles_total);
      int first;
      int words;
      int span;
      string label;
      words = (region[26] ? 2 : COLUMNS) * count;
      label = $sformatf("%s of %0d %s blocks", is_load ? "LOAD" : "DRAIN", count, region[26] ? "weight" : "column");
      first = is_load ? pix_edges.size() : res_edges.size();
      if (is_load) load_random(region, count, -1, label);
      else drain(region, count, label);
      wait_idle(label);
      if ((is_load ? pix_edges.size() : res_edges.size()) < first + words) begin
        fail($sformatf("%s: fewer than %0d words were seen", label, words));
        return;
      end
      span = is_load ? pix_edges[first + words - 1] - pix_edges[first] + 1 : res_edges[first + words - 1] - res_edges[first] + 1;
      if (verbose) $display("%s: %0d words in %0d cycles", label, words, span);
      if (span > words)
        fail($sformatf("%s took %0d cycles for its %0d words, with its partner ready throughout and no kernel running", label, span, words));
      words_total += words;
      cycles_total += span;
    endtask

    task stream_rates();
      int counts[3];
      int load_words;
      int load_cycles;
      int drain_words;
      int drain_cycles;
      int first;
      int words;
      int span;
      streams_fast();
      wait_idle("stream rates");
      counts = '{1, 3, 64};
      load_words = 0;
      load_cycles = 0;
      drain_words = 0;
      drain_cycles = 0;
      foreach (counts[i]) begin
        rate_case(1, column_region(100), counts[i], load_words, load_cycles);
        rate_case(0, column_region(100), counts[i], drain_words, drain_cycles);
        rate_case(1, weight_region(100), counts[i], load_words, load_cycles);
        rate_case(0, weight_region(100), counts[i], drain_words, drain_cycles);
      end

      // a LOAD is served ahead of a DRAIN beside it
      first = pix_edges.size();
      words = 32 * COLUMNS;
      load_random(column_region(0), 32, -1, "LOAD beside a DRAIN");
      drain(column_region(128), 32, "DRAIN beside a LOAD");
      wait_idle("LOAD beside a DRAIN");
      span = pix_edges[first + words - 1] - pix_edges[first] + 1;
      if (span > words) fail($sformatf("a LOAD of %0d words beside a DRAIN took %0d cycles", words, span));

      $display("FIGURE load_words_per_cycle %0.3f", real'(load_words) / real'(load_cycles));
      $display("FIGURE drain_words_per_cycle %0.3f", real'(drain_words) / real'(drain_cycles));
    endtask

    // ordering where requests meet

    task test_ordering();
      kernel_t k;
      bit [31:0] value;
      fill_banks(-1);
      wait_idle("ordering setup");

      // a kernel, then a DRAIN of its destination at once
      for (int i = 0; i < 3; i++) begin
        k = random_kernel(i == 0 ? OP_CONV3X3 : i == 1 ? OP_WINDOW : OP_EWISE, 8 + 8 * i);
        issue_kernel(k, describe(k));
        drain_result(k, "DRAIN right behind its kernel");
      end
      wait_idle("kernel then drain");

      // a DRAIN held by res_ready, then a kernel writing the drained region
      res_hold = 1;
      drain(column_region(100), 16, "DRAIN held by res_ready");
      kernel(OP_CONV3X3, column_region(20, 0, 40, 1, 1), weight_region(50), column_region(100), 3, 0, 16, "CONV3X3 over the held DRAIN");
      wait_pending(0, -1, "op acceptance");
      wait_cycles(300);
      status_snapshot(value);
      if (!value[STATUS_DBUSY] || !value[STATUS_QUEUED] || value[STATUS_KBUSY])
        fail($sformatf("STATUS %h while a DRAIN is held and a kernel writing its region waits: expected DBUSY and QUEUED without KBUSY", value));
      res_hold = 0;
      drain(column_region(100), 16, "DRAIN of the results written after the held DRAIN");
      wait_idle("held drain");

      // the same with a weight region: LOAD of weights waits for a held DRAIN of them
      res_hold = 1;
      drain(weight_region(10), 12, "DRAIN of weights held by res_ready");
      load_random(weight_region(10), 12, -1, "LOAD of weights over the held DRAIN");
      wait_cycles(150);
      res_hold = 0;
      drain(weight_region(10), 12, "DRAIN of the reloaded weights");
      wait_idle("held weight drain");

      // a slow LOAD, then a kernel reading the loaded region
      pix_gap_percent = 85;
      load_random(column_region(30), 8, -1, "slow LOAD");
      kernel(OP_CONV3X3, column_region(30, 29, 31, 1, 1), weight_region(0), column_region(120), 2, 0, 8, "CONV3X3 of the slowly loaded region");
      kernel(OP_EWISE, column_region(31), column_region(60), column_region(130), 0, EW_SUB, 6, "EWISE reading part of the loaded region");
      drain(column_region(120), 8, "DRAIN of the CONV3X3 behind the slow LOAD");
      drain(column_region(130), 6, "DRAIN of the EWISE behind the slow LOAD");
      wait_idle("slow load then kernel");
      streams_random();

      // a kernel, then a LOAD over its source and a LOAD over its destination
      kernel(OP_CONV3X3, column_region(60, 40, 80, 1, 1), weight_region(20), column_region(150), 5, 0, 16, "CONV3X3 before the LOAD over its source");
      load_random(column_region(60), 16, -1, "LOAD over the source of the running CONV3X3");
      load_random(column_region(81), 4, -1, "LOAD over the south strip of the running CONV3X3");
      kernel(OP_EWISE, column_region(170), column_region(180), column_region(200), 0, EW_ADD, 10, "EWISE before the LOAD over its destination");
      load_random(column_region(205), 3, -1, "LOAD over part of the destination of the EWISE");
      drain(column_region(150), 16, "DRAIN of the CONV3X3 result");
      drain(column_region(60), 16, "DRAIN of the reloaded source");
      drain(column_region(200), 10, "DRAIN of the EWISE result and the load over it");
      wait_idle("kernel then load");

      // LOAD and DRAIN on one region, in both orders
      drain(column_region(220), 8, "DRAIN before a LOAD of its region");
      load_random(column_region(220), 8, -1, "LOAD after a DRAIN of its region");
      drain(column_region(220), 8, "DRAIN after a LOAD of its region");
      load_random(weight_region(200), 20, -1, "LOAD of weights");
      drain(weight_region(205), 10, "DRAIN of part of the loaded weights");
      wait_idle("load and drain on one region");

      // a kernel, then a CNN on other regions whose reads meet the kernel's last writes on a bank
      for (int variant = 0; variant < 8; variant++) begin
        int first_count;
        int taps;
        first_count = 1 + variant * 3;
        taps = 2 + variant;
        case (variant % 3)
          0: kernel(OP_CONV3X3, column_region(0, 30, 60, 1, 1), weight_region(0), column_region(100), 4, 0, first_count, "CONV3X3 before a CNN");
          1: kernel(OP_EWISE, column_region(0), column_region(40), column_region(100), 0, EW_MAX, first_count, "EWISE before a CNN");
          default: kernel(OP_WINDOW, column_region(0, 30, 60, 1, 1), 0, column_region(100), 0, 3, first_count, "WINDOW before a CNN");
        endcase
        kernel(OP_CNN, act_region(130, variant % 6), weight_region(40 + variant, taps), column_region(200), 14, 0, 4,
               $sformatf("CNN reading bank %0d right after the kernel's writes", variant % 6));
        kernel(OP_EWISE, column_region(60), column_region(70), column_region(210), 0, EW_ABSDIFF, 2 + variant, "EWISE after the CNN");
        drain(column_region(100), first_count, "DRAIN of the first kernel");
        drain(column_region(200), 4, "DRAIN of the CNN");
        drain(column_region(210), 2 + variant, "DRAIN of the EWISE");
      end
      wait_idle("kernel then CNN");

      // operations on disjoint regions run together
      for (int round = 0; round < 3; round++) begin
        load_random(column_region(10 * round), 8, -1, "LOAD beside other work");
        k = random_kernel(OP_CONV3X3, 12);
        k.src = column_region(100, 88, 112, round != 1, round != 2);
        k.dst = column_region(140);
        issue_kernel(k, describe(k));
        drain(column_region(200), 12, "DRAIN beside other work");
        load_random(weight_region(100 + 20 * round), 6, -1, "LOAD of weights beside other work");
        drain(column_region(140), 12, "DRAIN of the CONV3X3 beside other work");
      end
      wait_idle("disjoint operations");
      drain_all("end of the ordering run");
      wait_idle("final drain");
    endtask

    // descriptors captured when an operation is accepted

    task test_config();
      bit [31:0] value;
      fill_banks(-1);
      wait_idle("config setup");

      for (int round = 0; round < 3; round++) begin
        bit [31:0] first_src;
        bit [31:0] first_aux;
        bit [31:0] first_dst;
        int opcode;
        int func;
        int taps;
        opcode = round == 0 ? OP_CONV3X3 : round == 1 ? OP_EWISE : OP_CNN;
        func = round == 1 ? EW_ADD : 0;
        taps = 5;
        kernel(OP_CONV3X3, column_region(0, 60, 120, 1, 1), weight_region(0), column_region(180), 3, 0, 48, "long CONV3X3");
        // the next op reads the long kernel's result, so it cannot start before it ends
        first_src = opcode == OP_CNN ? act_region(180, round) : column_region(180, 170, 190, 1, 1);
        first_aux = opcode == OP_CONV3X3 ? weight_region(20) : opcode == OP_CNN ? weight_region(30, taps) : column_region(100);
        first_dst = column_region(240);
        set_desc(5, first_src);
        set_desc(6, first_aux);
        set_desc(7, first_dst);
        queue_op(encode_op(opcode, 5, 6, 7, 2, func, opcode == OP_CNN ? 2 : 8), "op accepted behind the long CONV3X3");
        wait_pending(0, -1, "op acceptance");
        apb_write_check(ADDR_DESC + 4 * 5, column_region(60, 0, 120, 1, 1));
        apb_write_check(ADDR_DESC + 4 * 6, opcode == OP_CONV3X3 ? weight_region(40) : opcode == OP_CNN ? weight_region(60, 3) : column_region(110));
        apb_write_check(ADDR_DESC + 4 * 7, column_region(230));
        status_snapshot(value);
        if (!value[STATUS_QUEUED])
          fail($sformatf("STATUS %h: the op behind the long CONV3X3 had started before its descriptors were rewritten", value));
        if (opcode == OP_CNN) set_desc(5, act_region(60, round));
        queue_op(encode_op(opcode, 5, 6, 7, 2, func, opcode == OP_CNN ? 2 : 8), "op accepted after the rewrite");
        drain(column_region(240), opcode == OP_CNN ? 2 : 8, "DRAIN of the op that kept the old descriptors");
        drain(column_region(230), opcode == OP_CNN ? 2 : 8, "DRAIN of the op that took the new descriptors");
        drain(column_region(180), 48, "DRAIN of the long CONV3X3");
        wait_idle($sformatf("descriptor rewrite, round %0d", round));
      end

      // descriptor writes between queued operations
      for (int i = 0; i < 24; i++) begin
        kernel_t k;
        int pick;
        pick = $urandom_range(99);
        k = random_kernel(pick < 40 ? OP_CONV3X3 : pick < 60 ? OP_WINDOW : pick < 85 ? OP_EWISE : OP_CNN, random_count(24));
        issue_kernel(k, describe(k));
        drain_result(k, "result of the kernel before");
        set_desc($urandom_range(7), 32'($urandom));
        if (i % 8 == 7) wait_idle($sformatf("descriptor writes, step %0d", i));
      end
      wait_idle("descriptor writes");

      // a kernel waiting for a LOAD whose words are held back
      pix_hold = 1;
      load_random(column_region(40), 6, -1, "LOAD whose words are held back");
      set_desc(2, column_region(40, 30, 50, 1, 1));
      set_desc(3, weight_region(70));
      set_desc(4, column_region(200));
      queue_op(encode_op(OP_CONV3X3, 2, 3, 4, 1, 0, 6), "CONV3X3 waiting for the held LOAD");
      wait_pending(0, -1, "op acceptance");
      apb_write_check(ADDR_DESC + 8, column_region(100, 90, 110, 1, 1));
      apb_write_check(ADDR_DESC + 12, weight_region(90));
      apb_write_check(ADDR_DESC + 16, column_region(210));
      status_snapshot(value);
      if (!value[STATUS_LBUSY] || !value[STATUS_QUEUED])
        fail($sformatf("STATUS %h while a LOAD waits for its words and a kernel waits for the LOAD", value));
      pix_hold = 0;
      drain(column_region(200), 6, "DRAIN of the kernel that waited for the LOAD");
      drain(column_region(210), 6, "DRAIN of a region the kernel must not have written");
      wait_idle("held load");
      drain_all("end of the config run");
      wait_idle("final drain");
    endtask

    // write-back and ALU at their extremes

    task test_writeback();
      bit [63:0] words[$];
      bit [63:0] ones[$];
      int extremes[12];
      extremes = '{-32768, 32767, -32767, 20000, -20000, 1, -1, 0, 3, -3, 255, -256};
      streams_fast();

      // two planes of extreme values, paired in every order
      for (int pass = 0; pass < 2; pass++) begin
        words.delete();
        for (int b = 0; b < 6; b++)
          for (int c = 0; c < COLUMNS; c++) begin
            bit [63:0] word;
            for (int r = 0; r < ROWS; r++) begin
              int index;
              index = pass == 0 ? (b * 24 + c * 4 + r) % 12 : (b * 24 + c * 4 + r) / 12 % 12;
              word[16*r +: 16] = 16'(extremes[index]);
            end
            words.push_back(word);
          end
        load(column_region(pass * 10), 6, words, $sformatf("LOAD of extreme plane %0d", pass));
      end

      // mul over every shift count, and the ALU functions once each
      for (int shift = 0; shift < 64; shift++) begin
        if (shift > 41 && shift != 50 && shift != 63) continue;
        kernel(OP_EWISE, column_region(0), column_region(10), column_region(40 + shift % 8 * 6), shift, EW_MUL, 6, $sformatf("EWISE mul, shift %0d", shift));
        drain(column_region(40 + shift % 8 * 6), 6, $sformatf("DRAIN of mul with shift %0d", shift));
      end
      for (int func = 0; func < 5; func++) begin
        kernel(OP_EWISE, column_region(0), column_region(10), column_region(100), $urandom_range(63), func, 6, $sformatf("EWISE function %0d at the extremes", func));
        drain(column_region(100), 6, "DRAIN of the ALU result");
        kernel(OP_EWISE, column_region(10), column_region(0), column_region(100), $urandom_range(63), func, 6, $sformatf("EWISE function %0d, operands swapped", func));
        drain(column_region(100), 6, "DRAIN of the ALU result");
      end
      foreach (extremes[i]) begin
        int shifts[8];
        shifts = '{0, 1, 15, 16, 39, 63, 7, 14};
        if (i >= 8) break;
        kernel(OP_EWISE, column_region(0), 32'($urandom), column_region(110), shifts[i], EW_SHL, 6, $sformatf("EWISE shl %0d", shifts[i]));
        kernel(OP_EWISE, column_region(10), 32'($urandom), column_region(120), shifts[i], EW_ASR, 6, $sformatf("EWISE asr %0d", shifts[i]));
        drain(column_region(110), 6, "DRAIN of shl");
        drain(column_region(120), 6, "DRAIN of asr");
      end

      // absdiff of 20000 and -20000 saturates, and a min over such costs keeps an exact 0
      words.delete();
      ones.delete();
      for (int c = 0; c < COLUMNS; c++) begin
        words.push_back(lanes(20000, 0, -32768, 5));
        ones.push_back(lanes(-20000, 0, 32767, 5));
      end
      load(column_region(130), 1, words, "LOAD of absdiff operands");
      load(column_region(131), 1, ones, "LOAD of absdiff operands");
      kernel(OP_EWISE, column_region(130), column_region(131), column_region(132), 0, EW_ABSDIFF, 1, "EWISE absdiff of 20000 and -20000");
      words.delete();
      for (int c = 0; c < COLUMNS; c++) words.push_back(lanes(32767, 32767, 0, 1));
      load(column_region(133), 1, words, "LOAD of the best cost so far");
      kernel(OP_EWISE, column_region(132), column_region(133), column_region(134), 0, EW_MIN, 1, "EWISE min against the best cost");
      kernel(OP_WINDOW, column_region(132), 0, column_region(135), 0, 3, 1, "WINDOW min over saturated costs");
      drain(column_region(132), 4, "DRAIN of the costs");

      // CNN sums at 2^39 - 1 and -2^39, written back with shifts 0, 1, 38 and 39
      words.delete();
      for (int k = 0; k < 32; k++) begin
        words.push_back(lanes(-32768, -32768, -32768, -32768));
        words.push_back(lanes(-32768, -32768, -32768, -32768));
      end
      load(weight_region(0), 32, words, "LOAD of full-scale weights");
      words.delete();
      for (int k = 0; k < 33; k++) begin
        int weight;
        weight = k < 31 ? -32768 : k == 31 ? 32767 : 2;
        words.push_back(lanes(weight, weight, weight, weight));
        words.push_back(lanes(weight, weight, weight, weight));
      end
      load(weight_region(64), 33, words, "LOAD of the weights of the last pass to 2^39 - 1");
      words.delete();
      for (int k = 0; k < 2; k++) words.push_back(0);
      load(weight_region(50), 1, words, "LOAD of a zero weight");
      words.delete();
      for (int i = 0; i < 32 * COLUMNS; i++) words.push_back(lanes(-32768, -32768, -32768, -32768));
      load(column_region(140), 32, words, "LOAD of full-scale activations");
      words.delete();
      for (int i = 0; i < 33; i++)
        for (int c = 0; c < COLUMNS; c++)
          words.push_back(i < 31 ? lanes(-32768, -32768, -32768, -32768) : lanes(32767, 32767, 32767, 32767));
      load(column_region(180), 33, words, "LOAD of the activations of the last pass to 2^39 - 1");
      wait_idle("extreme data loaded");

      // counts of 40 and 63 must be taken as 39, where bit 38 of 2^39 - 1 rounds up
      for (int sign = 0; sign < 2; sign++) begin
        int shifts[7];
        shifts = '{0, 1, 38, 39, 20, 40, 63};
        // sixteen passes of 32 products of 2^30 make 2^39, which wraps to -2^39
        kernel(OP_CNN, act_region(140, 3), weight_region(0, 32), column_region(0), 0, CNN_NOWB, 1, "CNN pass that starts the sum");
        for (int pass = 1; pass < (sign == 0 ? 15 : 16); pass++)
          kernel(OP_CNN, act_region(140, 3), weight_region(0, 32), column_region(0), 0, CNN_NOWB | CNN_KEEP, 1, $sformatf("CNN pass %0d", pass));
        if (sign == 0)
          kernel(OP_CNN, act_region(180, 3), weight_region(64, 33), column_region(0), 0, CNN_NOWB | CNN_KEEP, 1, "CNN pass that brings the sum to 2^39 - 1");
        foreach (shifts[i])
          kernel(OP_CNN, act_region(140, 3), weight_region(50, 1), column_region(200 + 8 * sign + i), shifts[i], CNN_KEEP, 1,
                 $sformatf("CNN write-back of %s with shift %0d", sign == 0 ? "2^39 - 1" : "-2^39", shifts[i]));
        if (sign == 0) begin
          kernel(OP_CNN, act_region(140, 3), weight_region(0, 32), column_region(0), 0, CNN_NOWB | CNN_KEEP, 1, "CNN pass past 2^39 - 1");
          kernel(OP_CNN, act_region(140, 3), weight_region(50, 1), column_region(207), 39, CNN_KEEP, 1, "CNN write-back of the wrapped sum");
        end
        drain(column_region(200 + 8 * sign), 7, "DRAIN of the full-scale write-backs");
        if (sign == 0) drain(column_region(207), 1, "DRAIN of the wrapped write-back");
        wait_idle("full-scale CNN sums");
      end
      if (model.bank[0][200] != lanes(32767, 32767, 32767, 32767) || model.bank[0][203] != lanes(1, 1, 1, 1) ||
          model.bank[0][205] != lanes(1, 1, 1, 1) || model.bank[0][206] != lanes(1, 1, 1, 1) ||
          model.bank[0][208] != lanes(-32768, -32768, -32768, -32768) || model.bank[0][211] != lanes(-1, -1, -1, -1))
        fail($sformatf("the full-scale CNN sequence gives %h %h %h %h %h %h in the model", model.bank[0][200], model.bank[0][203],
                       model.bank[0][205], model.bank[0][206], model.bank[0][208], model.bank[0][211]));

      // CONV3X3 at full scale, where nine products of 2^30 still fit in 40 bits
      words.delete();
      for (int j = 0; j < 9; j++) begin
        words.push_back(lanes(j % 2 ? 32767 : -32768, 0, 0, 0));
        words.push_back(0);
      end
      load(weight_region(100), 9, words, "LOAD of full-scale coefficients");
      foreach (extremes[i]) begin
        int shifts[4];
        shifts = '{0, 1, 20, 39};
        if (i >= 4) break;
        kernel(OP_CONV3X3, column_region(0, 10, 10, 1, i % 2), weight_region(100), column_region(220), shifts[i], 0, 6,
               $sformatf("CONV3X3 at full scale, shift %0d", shifts[i]));
        drain(column_region(220), 6, "DRAIN of the full-scale CONV3X3");
      end
      wait_idle("write-back run");
    endtask

    // CNN passes

    task test_cnn();
      bit [63:0] first[$];
      bit [63:0] second[$];
      bit [63:0] both[$];
      kernel_t k;
      fill_banks(-1);
      wait_idle("cnn setup");

      // a layer of 96 taps in two passes with a weight reload between, and in one pass
      for (int i = 0; i < 48; i++) begin
        first.push_back(random_word(3));
        first.push_back(random_word(3));
        second.push_back(random_word(3));
        second.push_back(random_word(3));
      end
      both = first;
      foreach (second[i]) both.push_back(second[i]);
      load(weight_region(0, 48), 48, first, "LOAD of the first half of the weights");
      kernel(OP_CNN, act_region(0, 2), weight_region(0, 48), column_region(220), 9, CNN_NOWB, 1, "first pass, NOWB");
      load(weight_region(0, 48), 48, second, "reload of the weights between the passes");
      kernel(OP_CNN, act_region(48, 2), weight_region(0, 48), column_region(220), 9, CNN_KEEP, 1, "second pass, KEEP");
      load(weight_region(100, 96), 96, both, "LOAD of all the weights");
      kernel(OP_CNN, act_region(0, 2), weight_region(100, 96), column_region(221), 9, 0, 1, "the same layer in one pass");
      drain(column_region(220), 2, "DRAIN of the two-pass and the one-pass results");
      wait_idle("two-pass layer");
      for (int c = 0; c < COLUMNS; c++)
        if (model.bank[c][220] != model.bank[c][221]) fail($sformatf("the model's two-pass layer differs from its one-pass layer in column %0d", c));

      // the largest pass: 256 taps, twice, from two activation banks
      load_random(weight_region(0), 0, 3, "LOAD of 256 taps");
      kernel(OP_CNN, act_region(0, 4), weight_region(0, 0), column_region(10), 20, CNN_NOWB, 1, "CNN of 256 taps, NOWB");
      load_random(weight_region(0), 0, 3, "reload of 256 taps");
      kernel(OP_CNN, act_region(0, 1), weight_region(0, 0), column_region(10), 22, CNN_KEEP, 1, "CNN of 256 more taps, KEEP");
      drain(column_region(10), 1, "DRAIN of the 512-tap layer");
      wait_idle("512-tap layer");

      // KEEP and NOWB with counts above one
      load_random(weight_region(0), 64, 3, "LOAD of weights");
      kernel(OP_CNN, act_region(0, 5), weight_region(0, 7), column_region(100), 12, 0, 5, "CNN of 7 taps, 5 blocks");
      kernel(OP_CNN, act_region(40, 3), weight_region(10, 6), column_region(110), 13, CNN_KEEP, 4, "CNN KEEP, 4 blocks chained");
      kernel(OP_CNN, act_region(70, 0), weight_region(20, 3), column_region(120), 13, CNN_NOWB | CNN_KEEP, 3, "CNN KEEP and NOWB, 3 blocks");
      kernel(OP_CNN, act_region(80, 1), weight_region(30, 2), column_region(130), 11, CNN_KEEP, 2, "CNN KEEP after NOWB");
      kernel(OP_CNN, act_region(90, 2), weight_region(40, 1), column_region(140), 0, CNN_NOWB, 6, "CNN NOWB of one tap");
      kernel(OP_CNN, act_region(96, 4), weight_region(41, 9), column_region(150), 15, CNN_KEEP, 3, "CNN KEEP of 9 taps");
      drain(column_region(100), 60, "DRAIN of the chained CNN results");
      wait_idle("KEEP and NOWB chains");

      // CNN results are the next layer's activations
      kernel(OP_CNN, act_region(0, 0), weight_region(0, 9), column_region(160), 16, 0, 8, "first layer");
      kernel(OP_CNN, act_region(160, 4), weight_region(20, 4), column_region(180), 12, 0, 2, "second layer on the first layer's output");
      kernel(OP_CNN, act_region(160, 5), weight_region(30, 8), column_region(190), 12, CNN_KEEP, 1, "third layer, KEEP");
      drain(column_region(160), 32, "DRAIN of the layers");
      wait_idle("stacked layers");

      // random passes on every activation bank
      queued_cnn_last = 1;
      for (int i = 0; i < 14; i++) begin
        k = random_kernel(OP_CNN, random_count(8));
        issue_kernel(k, describe(k));
        drain_result(k, "result of the CNN before");
      end
      wait_idle("random CNN");
      drain_all("end of the CNN run");
      wait_idle("final drain");
    endtask

    // random valid and ready on every stream, with long stalls

    task test_backpressure();
      bit [31:0] value;
      kernel_t k;
      streams_fast();
      fill_banks(-1);
      wait_idle("backpressure setup");

      op_gap_percent = 50;
      pix_gap_percent = 40;
      pix_stall_percent = 6;
      pix_stall_max = 150;
      res_ready_percent = 35;
      res_stall_percent = 6;
      res_stall_max = 150;
      for (int i = 0; i < 26; i++) begin
        int pick;
        int count;
        pick = $urandom_range(99);
        count = random_count(16);
        if (pick < 30) load_random($urandom_range(3) == 0 ? weight_region($urandom_range(256 - count)) : column_region($urandom_range(256 - count)),
                                   count, -1, "LOAD under back-pressure");
        else if (pick < 55) drain($urandom_range(3) == 0 ? weight_region($urandom_range(256 - count)) : column_region($urandom_range(256 - count)),
                                  count, "DRAIN under back-pressure");
        else begin
          k = random_kernel(pick < 70 ? OP_CONV3X3 : pick < 80 ? OP_WINDOW : pick < 92 ? OP_EWISE : OP_CNN, count);
          issue_kernel(k, describe(k));
          drain_result(k, "result under back-pressure");
        end
      end
      wait_idle("random back-pressure");

      // a DRAIN held for a long time does not hold up disjoint work behind it
      res_hold = 1;
      drain(column_region(0), 20, "DRAIN held for 1500 cycles");
      kernel(OP_CONV3X3, column_region(60, 40, 80, 1, 1), weight_region(10), column_region(120), 3, 0, 20, "CONV3X3 beside the held DRAIN");
      load_random(column_region(200), 8, -1, "LOAD beside the held DRAIN");
      wait_cycles(1500);
      status_snapshot(value);
      if (value[STATUS_KBUSY] || value[STATUS_LBUSY] || !value[STATUS_DBUSY] || value[STATUS_QUEUED])
        fail($sformatf("STATUS %h after 1500 cycles of a held DRAIN: only DBUSY should remain", value));
      res_hold = 0;
      drain(column_region(120), 20, "DRAIN after the held one");
      drain(column_region(200), 8, "DRAIN of the LOAD beside the held DRAIN");
      wait_idle("held drain");

      // a LOAD starved of pixels for a long time
      pix_hold = 1;
      load_random(column_region(150), 4, -1, "LOAD starved for 800 cycles");
      kernel(OP_EWISE, column_region(0), column_region(10), column_region(20), 0, EW_ADD, 8, "EWISE beside the starved LOAD");
      wait_cycles(800);
      pix_hold = 0;
      drain(column_region(150), 4, "DRAIN of the starved LOAD");
      drain(column_region(20), 8, "DRAIN of the EWISE");
      wait_idle("starved load");
      streams_fast();
      drain_all("end of the back-pressure run");
      wait_idle("final drain");
    endtask

    // configuration registers

    task check_all_registers(string where);
      bit [31:0] value;
      apb_read_check(ADDR_ID, 1, value);
      apb_read_check(ADDR_STATUS, 1, value);
      apb_read_check(ADDR_KCYCLES, 1, value);
      if (!regs.kernel_seen && value != 0) fail($sformatf("%s: KCYCLES %0d with no kernel since reset", where, value));
      apb_read_check(ADDR_CONVMAX, 1, value);
      apb_read_check(ADDR_SCRATCH, 1, value);
      for (int i = 0; i < 8; i++) apb_read_check(ADDR_DESC + 4 * i, 1, value);
    endtask

    task test_apb();
      bit [31:0] value;
      bit [31:0] kcycles;
      int unmapped[$];
      streams_fast();

      check_all_registers("reset values");

      // every bit of every read-write register
      foreach (regs.desc[i]) apb_write_check(ADDR_DESC + 4 * i, 32'hffff_ffff);
      apb_write_check(ADDR_SCRATCH, 32'hffff_ffff);
      check_all_registers("all ones");
      for (int bit_index = 0; bit_index < 32; bit_index += 3) begin
        apb_write_check(ADDR_SCRATCH, 32'h1 << bit_index);
        apb_read_check(ADDR_SCRATCH, 1, value);
      end
      foreach (regs.desc[i]) apb_write_check(ADDR_DESC + 4 * i, i % 2 ? 32'haaaa_5555 : 32'h5555_aaaa);
      apb_write_check(ADDR_SCRATCH, 32'h0);
      check_all_registers("alternating bits");
      foreach (regs.desc[i]) apb_write_check(ADDR_DESC + 4 * i, 32'($urandom));
      check_all_registers("random descriptors");

      // address bits 1:0 are ignored
      apb_write_check(ADDR_SCRATCH + 3, 32'h1234_5678);
      apb_read_check(ADDR_SCRATCH + 1, 1, value);
      apb_read_check(ADDR_SCRATCH + 2, 1, value);
      apb_write_check(ADDR_DESC + 4 * 3 + 2, 32'hc0de_0042);
      apb_read_check(ADDR_DESC + 4 * 3 + 3, 1, value);

      // writes to read-only registers change nothing
      apb_write_check(ADDR_ID, 32'h0);
      apb_write_check(ADDR_KCYCLES, 32'hffff_ffff);
      check_all_registers("after writes to read-only registers");

      // unmapped offsets: no effect, 0 and apb_slverr
      unmapped = '{'h014, 'h018, 'h01c, 'h020, 'h03c, 'h060, 'h064, 'h07c, 'h080, 'h100, 'h140, 'h400, 'h440, 'h800, 'hffc, 'hfff};
      for (int i = 0; i < 6; i++) begin
        int address;
        do address = $urandom_range(4095); while (regs.mapped(address));
        unmapped.push_back(address);
      end
      foreach (unmapped[i]) begin
        apb_read_check(unmapped[i], 1, value);
        apb_write_check(unmapped[i], 32'($urandom));
      end
      check_all_registers("after unmapped accesses");

      // reserved opcodes set BADOP, which stays until written 1
      for (int opcode = 7; opcode < 16; opcode++) begin
        reserved_op(opcode);
        queue_op(encode_op(OP_NOP, $urandom_range(7), $urandom_range(7), $urandom_range(7), $urandom_range(63), $urandom_range(7), $urandom_range(255)), "NOP");
        wait_idle($sformatf("reserved opcode %0d", opcode));
        apb_write_check(ADDR_STATUS, 32'hffff_feff);
        apb_read_check(ADDR_STATUS, 1, value);
        if (opcode % 3 == 0) continue;
        apb_write_check(ADDR_STATUS, 32'h0000_0100);
        apb_read_check(ADDR_STATUS, 1, value);
      end

      // KCYCLES and CONVMAX follow the kernels, and a write clears CONVMAX
      load_random(column_region(0), 30, 1, "LOAD of an image");
      load_random(weight_region(0), 20, 1, "LOAD of coefficients");
      wait_idle("data for the counters");
      kernel(OP_CONV3X3, column_region(0), weight_region(0), column_region(100), 4, 0, 20, "CONV3X3 of 20 blocks");
      wait_idle("first CONV3X3");
      apb_read_check(ADDR_CONVMAX, 1, value);
      apb_read_check(ADDR_KCYCLES, 1, kcycles);
      if (value != kcycles) fail($sformatf("CONVMAX %0d after one CONV3X3 of %0d cycles", value, kcycles));
      kernel(OP_EWISE, column_region(0), column_region(10), column_region(120), 0, EW_SUB, 30, "EWISE of 30 blocks");
      wait_idle("EWISE after CONV3X3");
      apb_read_check(ADDR_CONVMAX, 1, value);
      kernel(OP_CONV3X3, column_region(0, 30, 30, 1, 1), weight_region(0), column_region(100), 4, 0, 6, "CONV3X3 of 6 blocks");
      wait_idle("short CONV3X3");
      apb_read_check(ADDR_CONVMAX, 1, value);
      apb_write_check(ADDR_CONVMAX, 32'($urandom));
      apb_read_check(ADDR_CONVMAX, 1, value);
      kernel(OP_CONV3X3, column_region(0, 30, 30, 1, 1), weight_region(0), column_region(100), 4, 0, 6, "CONV3X3 after the clear");
      wait_idle("CONV3X3 after the clear");
      apb_read_check(ADDR_CONVMAX, 1, value);

      // every busy bit on its own
      res_hold = 1;
      drain(column_region(0), 20, "DRAIN held for the status bits");
      wait_cycles(100);
      status_snapshot(value);
      if (value[4:0] != 5'b00100) fail($sformatf("STATUS %h with only a held DRAIN", value));
      pix_hold = 1;
      load_random(column_region(200), 2, -1, "LOAD held for the status bits");
      wait_cycles(50);
      status_snapshot(value);
      if (value[4:0] != 5'b00110) fail($sformatf("STATUS %h with a held DRAIN and a held LOAD", value));
      kernel(OP_CONV3X3, column_region(200), weight_region(0), column_region(150), 4, 0, 2, "CONV3X3 of the held LOAD");
      wait_pending(0, -1, "op acceptance");
      status_snapshot(value);
      if (value[4:0] != 5'b01110) fail($sformatf("STATUS %h with a kernel waiting on a held LOAD", value));
      pix_hold = 0;
      res_hold = 0;
      kernel(OP_CONV3X3, column_region(30), weight_region(0), column_region(100), 4, 0, 40, "long CONV3X3 for KBUSY");
      wait_pending(0, -1, "op acceptance");
      wait_cycles(100);
      status_snapshot(value);
      if (!value[STATUS_KBUSY]) fail($sformatf("STATUS %h during a long CONV3X3", value));
      drain(column_region(150), 2, "DRAIN of the CONV3X3 of the held LOAD");
      wait_idle("status bits");
      check_all_registers("end of the APB run");
    endtask

    // a Harris-like chain: planes written by kernels feed later kernels' halos

    task test_harris();
      bit [63:0] words[$];
      int sobel_x[9];
      int sobel_y[9];
      int box[9];
      int strips;
      int count;
      streams_random();
      strips = 5;
      count = 4;

      // a dark image with bright rectangles
      for (int s = 0; s < strips; s++) begin
        words.delete();
        for (int b = 0; b < count; b++)
          for (int c = 0; c < COLUMNS; c++) begin
            bit [63:0] word;
            for (int r = 0; r < ROWS; r++) begin
              int x;
              int y;
              int value;
              x = 6 * b + c;
              y = 4 * s + r;
              value = 20 + $urandom_range(6);
              if (x >= 5 && x < 14 && y >= 3 && y < 11) value = 200 + $urandom_range(6);
              if (x >= 17 && y >= 12 && y < 17) value = 150 + $urandom_range(6);
              word[16*r +: 16] = 16'(value);
            end
            words.push_back(word);
          end
        load(column_region(count * s), count, words, $sformatf("LOAD of image strip %0d", s));
      end
      sobel_x = '{-1, 0, 1, -2, 0, 2, -1, 0, 1};
      sobel_y = '{-1, -2, -1, 0, 0, 0, 1, 2, 1};
      box = '{1, 1, 1, 1, 1, 1, 1, 1, 1};
      coefficients(0, sobel_x[0], sobel_x[1], sobel_x[2], sobel_x[3], sobel_x[4], sobel_x[5], sobel_x[6], sobel_x[7], sobel_x[8], "Sobel x");
      coefficients(16, sobel_y[0], sobel_y[1], sobel_y[2], sobel_y[3], sobel_y[4], sobel_y[5], sobel_y[6], sobel_y[7], sobel_y[8], "Sobel y");
      coefficients(32, box[0], box[1], box[2], box[3], box[4], box[5], box[6], box[7], box[8], "box");

      // planes, each of five strips: image 0, Ix 20, Iy 40, Ixx 60, Iyy 80, Ixy 100,
      // Sxy 120, det 140, Sxy^2 160, trace 180, max 200, suppression 220; the box
      // sums of Ixx and Iyy are written over Ix and Iy once the products are done
      for (int s = 0; s < strips; s++) begin
        bit [31:0] image;
        image = column_region(count * s, count * (s - 1), count * (s + 1), s > 0, s < strips - 1);
        kernel(OP_CONV3X3, image, weight_region(0), column_region(20 + count * s), 0, 0, count, $sformatf("Ix of strip %0d", s));
        kernel(OP_CONV3X3, image, weight_region(16), column_region(40 + count * s), 0, 0, count, $sformatf("Iy of strip %0d", s));
      end
      for (int s = 0; s < strips; s++) begin
        kernel(OP_EWISE, column_region(20 + count * s), column_region(20 + count * s), column_region(60 + count * s), 4, EW_MUL, count, $sformatf("Ixx of strip %0d", s));
        kernel(OP_EWISE, column_region(40 + count * s), column_region(40 + count * s), column_region(80 + count * s), 4, EW_MUL, count, $sformatf("Iyy of strip %0d", s));
        kernel(OP_EWISE, column_region(20 + count * s), column_region(40 + count * s), column_region(100 + count * s), 4, EW_MUL, count, $sformatf("Ixy of strip %0d", s));
      end
      for (int s = 0; s < strips; s++) begin
        bit has_north;
        bit has_south;
        has_north = s > 0;
        has_south = s < strips - 1;
        kernel(OP_CONV3X3, column_region(60 + count * s, 60 + count * (s - 1), 60 + count * (s + 1), has_north, has_south), weight_region(32),
               column_region(20 + count * s), 2, 0, count, $sformatf("box sum of Ixx, strip %0d, over Ix", s));
        kernel(OP_CONV3X3, column_region(80 + count * s, 80 + count * (s - 1), 80 + count * (s + 1), has_north, has_south), weight_region(32),
               column_region(40 + count * s), 2, 0, count, $sformatf("box sum of Iyy, strip %0d, over Iy", s));
        kernel(OP_CONV3X3, column_region(100 + count * s, 100 + count * (s - 1), 100 + count * (s + 1), has_north, has_south), weight_region(32),
               column_region(120 + count * s), 2, 0, count, $sformatf("box sum of Ixy, strip %0d", s));
      end
      for (int s = 0; s < strips; s++) begin
        bit [31:0] sxx;
        bit [31:0] syy;
        bit [31:0] sxy;
        bit [31:0] det;
        bit [31:0] square;
        bit [31:0] trace;
        sxx = column_region(20 + count * s);
        syy = column_region(40 + count * s);
        sxy = column_region(120 + count * s);
        det = column_region(140 + count * s);
        square = column_region(160 + count * s);
        trace = column_region(180 + count * s);
        kernel(OP_EWISE, sxx, syy, det, 8, EW_MUL, count, $sformatf("Sxx Syy of strip %0d", s));
        kernel(OP_EWISE, sxy, sxy, square, 8, EW_MUL, count, $sformatf("Sxy squared of strip %0d", s));
        kernel(OP_EWISE, det, square, det, 0, EW_SUB, count, $sformatf("determinant of strip %0d", s));
        kernel(OP_EWISE, sxx, syy, trace, 0, EW_ADD, count, $sformatf("trace of strip %0d", s));
        kernel(OP_EWISE, trace, trace, trace, 12, EW_MUL, count, $sformatf("trace squared of strip %0d", s));
        kernel(OP_EWISE, trace, 32'($urandom), trace, 4, EW_ASR, count, $sformatf("k times trace squared of strip %0d", s));
        kernel(OP_EWISE, det, trace, det, 0, EW_SUB, count, $sformatf("response of strip %0d", s));
      end
      for (int s = 0; s < strips; s++) begin
        kernel(OP_WINDOW, column_region(140 + count * s, 140 + count * (s - 1), 140 + count * (s + 1), s > 0, s < strips - 1), 0,
               column_region(200 + count * s), 0, 4, count, $sformatf("WINDOW max of the response, strip %0d", s));
        kernel(OP_EWISE, column_region(140 + count * s), column_region(200 + count * s), column_region(220 + count * s), 0, EW_SUB, count,
               $sformatf("suppression of strip %0d", s));
      end
      drain(column_region(0), 240, "DRAIN of every plane");
      wait_idle("Harris chain");
    endtask

    // resets

    // rst_n for the given time, with a LOAD and its words offered from the
    // moment the reset takes effect, so that they can go in as soon as it ends
    task rst_n_with_first_op(real length_ns);
      real start;
      assert_rst_n();
      start = $realtime;
      while (!reset_active) @(posedge bus.clk);
      queue_op(encode_op(OP_LOAD, $urandom_range(7), $urandom_range(7), 0, 0, 0, 1), "LOAD offered during the reset");
      for (int i = 0; i < COLUMNS; i++) queue_pixels(random_word(0));
      if ($realtime - start < length_ns) #(length_ns - ($realtime - start));
      release_rst_n();
      wait_out_of_reset();
    endtask

    // the op offered during the reset goes in at the sixth edge that samples rst_n high
    task check_first_op(string where);
      int limit;
      limit = 0;
      while (first_accept_edge < 0 && limit < 40) begin
        @(posedge bus.clk);
        limit++;
      end
      if (first_accept_edge != reset_rise_edge + 5)
        fail($sformatf("%s: the op offered during the reset went in at edge %0d, and rst_n was first sampled high at edge %0d",
                       where, first_accept_edge, reset_rise_edge));
    endtask

    // an APB access whose setup phase ends at the third pclk edge after the
    // compute domain has left reset, which must be served normally
    task apb_first_after_reset(bit write, int address, bit [31:0] value, string where);
      bit [31:0] rdata;
      bit slverr;
      bit aborted;
      int cycles;
      repeat (2) @(posedge bus.pclk);
      apb_access(write, address, value, rdata, slverr, aborted, cycles, 1);
      if (aborted || slverr) begin
        fail($sformatf("%s: the first APB %s after the reset ended with apb_slverr %0d", where, write ? "write" : "read", slverr));
      end else if (write) begin
        if ((address & 'hffc) == ADDR_SCRATCH) regs.scratch = value;
        if ((address & 'hffc) >= ADDR_DESC && (address & 'hffc) < ADDR_DESC + 32) regs.desc[((address & 'hffc) - ADDR_DESC) / 4] = value;
      end else begin
        check_read(address, rdata, slverr, 1);
      end
    endtask

    // one point of the sweep: a reset asserted delay_ns after the setup phase of an access
    task sweep_point(int kind, real delay_ns, bit write);
      bit [31:0] rdata;
      bit slverr;
      bit aborted;
      int cycles;
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [31:0] first_value;
      bit [31:0] first_rdata;
      bit first_slverr;
      bit first_aborted;
      int first_cycles;
      string where;
      where = $sformatf("%s %0.1f ns into an APB %s", kind == 0 ? "rst_n" : kind == 1 ? "presetn" : "rst_n and presetn",
                        delay_ns, write ? "write" : "read");
      old_value = 32'($urandom) | 32'h1;
      new_value = ~old_value;
      first_value = 32'($urandom) | 32'h2;
      apb_write_check(ADDR_SCRATCH, old_value);
      fork
        apb_access(write, write ? ADDR_SCRATCH : ADDR_ID, new_value, rdata, slverr, aborted, cycles);
        begin
          wait (bus.apb_sel === 1'b1);
          #(delay_ns);
          case (kind)
            0: rst_n_with_first_op(rst_n_minimum());
            1: begin
              pulse_presetn(presetn_minimum());
              apb_access(1, ADDR_SCRATCH, first_value, first_rdata, first_slverr, first_aborted, first_cycles, 1);
            end
            default: fork
              rst_n_with_first_op(rst_n_minimum());
              begin
                pulse_presetn(presetn_minimum());
                apb_access(1, ADDR_SCRATCH, first_value, first_rdata, first_slverr, first_aborted, first_cycles, 1);
              end
            join
          endcase
        end
      join

      if (!aborted && !write && !slverr && rdata != ID_VALUE) fail($sformatf("%s: ID read %h", where, rdata));
      if (!aborted && slverr && !write && rdata != 0) fail($sformatf("%s: a read ending with apb_slverr returned %h", where, rdata));
      case (kind)
        0: begin
          if (aborted) fail($sformatf("%s: the access was abandoned", where));
          apb_first_after_reset(1, ADDR_SCRATCH, first_value, where);
          check_first_op(where);
        end
        1: begin
          if (!aborted && slverr) fail($sformatf("%s: apb_slverr with the compute domain running", where));
          if (first_aborted || first_slverr) fail($sformatf("%s: the first access after presetn ended with slverr %0d", where, first_slverr));
          else regs.scratch = first_value;
        end
        default: begin
          check_first_op(where);
          if (first_aborted) fail($sformatf("%s: the first access after presetn was abandoned", where));
          if (!first_slverr) regs.scratch = first_value;
          apb_first_after_reset(0, ADDR_SCRATCH, 0, where);
          apb_write_check(ADDR_SCRATCH, first_value ^ 32'h4);
        end
      endcase
      apb_read_check(ADDR_SCRATCH, 1, rdata);
    endtask

    // rst_n while a kernel, a LOAD and a DRAIN run; every bank word is then
    // either its old or its new value
    task mid_traffic_reset(int iteration);
      string where;
      where = $sformatf("rst_n in mid-traffic, round %0d", iteration);
      streams_random();
      pix_gap_percent = 5;
      res_ready_percent = 70;
      if (iteration == 2) begin
        kernel(OP_CNN, act_region(0, 1), weight_region(0, 20), column_region(250), 0, CNN_NOWB, 1, "CNN pass before the reset");
        wait_idle("CNN before the reset");
      end
      kernel(OP_CONV3X3, column_region(0, 30, 60, 1, 1), weight_region(20), column_region(100), 3, 0, 24, "CONV3X3 cut by rst_n");
      load_random(column_region(160), 12, -1, "LOAD cut by rst_n");
      load_random(weight_region(100), 16, -1, "LOAD of weights cut by rst_n");
      drain(column_region(200), 10, "DRAIN cut by rst_n");
      kernel(OP_EWISE, column_region(40), column_region(50), column_region(130), 0, EW_ADD, 20, "EWISE queued behind");
      wait_pending(3, -1, "op acceptance");
      wait_cycles(20 + iteration * 80 + $urandom_range(60));
      rst_n_with_first_op(rst_n_minimum());
      apb_first_after_reset(0, ADDR_ID, 0, where);
      check_first_op(where);
      wait_idle(where);
      if (iteration == 2) begin
        // the accumulators were cleared, so KEEP starts from zero
        kernel(OP_CNN, act_region(0, 1), weight_region(0, 20), column_region(250), 0, CNN_KEEP, 1, "CNN KEEP after the reset");
        drain(column_region(250), 1, "DRAIN of the CNN after the reset");
      end
      drain_all(where);
      wait_idle(where);
    endtask

    // a LOAD cut by rst_n with every pixel word offered at once; the words that
    // go in after the first edge that samples rst_n low are dropped, so their
    // bank words keep the old values
    task load_cut_by_reset(int words_before);
      bit [31:0] region;
      int first;
      int dropped;
      region = column_region(180);
      streams_fast();
      load_random(region, 12, -1, "LOAD of the old values");
      wait_idle("old values before the cut LOAD");
      first = pix_edges.size();
      load_random(region, 12, -1, "LOAD cut by rst_n");
      while (pix_edges.size() < first + words_before) @(negedge bus.clk);
      pulse_rst_n(rst_n_minimum());
      apb_first_after_reset(0, ADDR_ID, 0, "after the LOAD cut by rst_n");
      dropped = 0;
      for (int i = first; i < pix_edges.size() && i < first + 12 * COLUMNS; i++) begin
        int bank_index;
        int address;
        int key;
        bank_index = (i - first) % COLUMNS;
        address = 180 + (i - first) / COLUMNS;
        key = bank_index * WORDS + address;
        if (pix_edges[i] > reset_fall_edge && model.alternatives.exists(key)) begin
          bit [63:0] old_value;
          old_value = model.alternatives[key][model.alternatives[key].size() - 1];
          model.alternatives[key].delete();
          model.alternatives[key].push_back(old_value);
          model.writer[bank_index][address] = $sformatf("word %0d of the LOAD cut by rst_n, which went in at edge %0d after rst_n was sampled low at edge %0d and must be dropped",
                                                        i - first, pix_edges[i], reset_fall_edge);
          dropped++;
        end
      end
      if (dropped == 0) fail("no pixel word went in after rst_n was sampled low, so the cut LOAD checks nothing");
      if (verbose) $display("LOAD cut by rst_n: %0d words went in after rst_n was sampled low", dropped);
      drain(region, 12, "DRAIN of the LOAD cut by rst_n");
      wait_idle("LOAD cut by rst_n");
    endtask

    task accesses_in_reset();
      bit [31:0] rdata;
      bit slverr;
      bit aborted;
      int cycles;
      real start;
      int addresses[5];
      bit writes[5];
      addresses = '{ADDR_SCRATCH, ADDR_ID, ADDR_DESC + 8, ADDR_STATUS, ADDR_DESC};
      writes = '{1, 0, 1, 0, 0};
      apb_write_check(ADDR_SCRATCH, 32'h5a5a_0001);
      assert_rst_n();
      start = $realtime;
      while (!reset_active) @(posedge bus.clk);
      queue_op(encode_op(OP_LOAD, 0, 0, 0, 0, 0, 1), "LOAD offered during a long reset");
      for (int i = 0; i < COLUMNS; i++) queue_pixels(random_word(0));
      repeat (3) @(posedge bus.pclk);
      foreach (addresses[i]) begin
        apb_access(writes[i], addresses[i], 32'hffff_ffff, rdata, slverr, aborted, cycles);
        if (!slverr || aborted) fail($sformatf("APB %s of %h during the compute reset: slverr %0d", writes[i] ? "write" : "read", addresses[i], slverr));
        if (!writes[i] && rdata != 0) fail($sformatf("APB read of %h during the compute reset returned %h", addresses[i], rdata));
        if (cycles > 3) fail($sformatf("APB access of %h during the compute reset took %0d pclk cycles", addresses[i], cycles));
      end
      if ($realtime - start < 60.0 * period_ns) #(60.0 * period_ns - ($realtime - start));
      release_rst_n();
      wait_out_of_reset();
      apb_first_after_reset(0, ADDR_SCRATCH, 0, "after accesses in reset");
      check_first_op("reset with APB accesses");
      apb_read_check(ADDR_DESC + 8, 1, rdata);
      wait_idle("after accesses in reset");
    endtask

    task test_resets();
      real access_ns;
      bit [31:0] rdata;
      bit slverr;
      bit aborted;
      int cycles;
      int point;
      streams_fast();

      // reset values, and non-reset values in every register
      check_all_registers("reset values");
      load_random(column_region(0), 12, 1, "LOAD of an image");
      load_random(weight_region(0), 9, 1, "LOAD of coefficients");
      kernel(OP_CONV3X3, column_region(0), weight_region(0), column_region(100), 4, 0, 10, "CONV3X3 before the resets");
      reserved_op(9);
      wait_idle("before the resets");
      foreach (regs.desc[i]) apb_write_check(ADDR_DESC + 4 * i, 32'($urandom));
      apb_write_check(ADDR_SCRATCH, 32'hcafe_f00d);

      // presetn alone leaves the compute domain's registers as they are
      pulse_presetn(presetn_minimum());
      check_all_registers("after presetn alone");

      // rst_n alone returns them to their reset values
      pulse_rst_n(rst_n_minimum());
      apb_first_after_reset(0, ADDR_ID, 0, "after rst_n alone");
      check_all_registers("after rst_n alone");

      fill_banks(-1);
      wait_idle("resets setup");

      // each reset swept over the handshake of an APB transfer
      apb_access(0, ADDR_ID, '0, rdata, slverr, aborted, cycles);
      access_ns = $realtime - apb_setup_time;
      $display("an APB read takes %0.1f ns", access_ns);
      point = 0;
      for (int kind = 0; kind < 3; kind++) begin
        for (real delay = 0.4; delay < access_ns + 12.0; delay += 5.0) begin
          sweep_point(kind, delay, point % 2 == 0);
          point++;
        end
        wait_idle($sformatf("sweep of reset kind %0d", kind));
      end

      // rst_n in mid-traffic: streams, kernels and bank writes cut
      for (int iteration = 0; iteration < 3; iteration++) mid_traffic_reset(iteration);

      // a LOAD cut by rst_n at two points
      load_cut_by_reset(10);
      load_cut_by_reset(41);

      // accesses while the compute domain is in reset
      accesses_in_reset();

      // presetn alone in mid-traffic changes nothing in the compute domain
      kernel(OP_CONV3X3, column_region(0, 30, 60, 1, 1), weight_region(20), column_region(100), 3, 0, 24, "CONV3X3 beside presetn");
      load_random(column_region(160), 12, -1, "LOAD beside presetn");
      drain(column_region(200), 10, "DRAIN beside presetn");
      for (int i = 0; i < 3; i++) begin
        wait_cycles(30 + $urandom_range(60));
        pulse_presetn(presetn_minimum());
        apb_access(1, ADDR_SCRATCH, 32'h600d_0000 + i, rdata, slverr, aborted, cycles, 1);
        if (slverr || aborted) fail("the first APB access after presetn in mid-traffic ended with apb_slverr");
        else regs.scratch = 32'h600d_0000 + i;
      end
      drain(column_region(100), 24, "DRAIN of the CONV3X3 beside presetn");
      drain(column_region(160), 12, "DRAIN of the LOAD beside presetn");
      wait_idle("presetn in mid-traffic");
      check_all_registers("end of the resets run");
    endtask

    task main();
      bus.rst_n = 1'b0;
      bus.presetn = 1'b0;
      bus.apb_sel = 1'b0;
      bus.apb_enable = 1'b0;
      bus.apb_write = 1'b0;
      bus.apb_addr = '0;
      bus.apb_wdata = '0;
      bus.op_valid = 1'b0;
      bus.op_data = '0;
      bus.pix_valid = 1'b0;
      bus.pix_data = '0;
      bus.res_ready = 1'b0;
      bus.scan_en = 1'b0;
      bus.test_mode = 1'b0;
      bus.scan_in = '0;

      errors = 0;
      checked_words = 0;
      apb_accesses = 0;
      clk_edges = 0;
      reset_fall_edge = 0;
      reset_rise_edge = 0;
      reset_sampled_low = 0;
      reset_asserted = 1;
      reset_active = 0;
      settled = 0;
      first_accept_edge = -1;
      op_transfer = 0;
      op_presenting = 0;
      ops_accepted = 0;
      pix_transfer = 0;
      pix_presenting = 0;
      pix_words = 0;
      pix_hold = 0;
      res_hold = 0;
      res_words = 0;
      res_was_waiting = 0;
      res_data_waiting = '0;
      apb_desc_writing = '0;
      pix_stall_max = 0;
      res_stall_max = 0;
      streams_random();

      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.5;
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = 0;
      verbose = $test$plusargs("verbose");
      if (!$value$plusargs("test=%s", test_name)) test_name = "kernels";
      void'($urandom(seed));
      pclk_period_ns = 20.0 + 0.001 * (1 + seed % 17);
      pclk_phase_ns = 1.1 + 0.37 * (seed % 47);

      model = new();
      regs = new();
      if (corrupt == 1) model.corrupt_drain_word = 5 + seed % 20;
      $display("test %s seed %0d: clk %0.3f ns, pclk %0.3f ns from %0.3f ns", test_name, seed, period_ns, pclk_period_ns, pclk_phase_ns);

      fork
        count_edges();
        watch_reset();
        watch_presetn();
        op_source();
        pix_source();
        result_sink();
        watchdog();
      join_none

      // both resets from the first instant, as the start state is random
      #(pclk_phase_ns + 3.0 * pclk_period_ns + 1.3);
      bus.presetn = 1'b1;
      #(12.0 * period_ns);
      release_rst_n();
      wait_out_of_reset();
      settled = 1;
      reset_asserted = 0;
      repeat (2) @(posedge bus.pclk);

      run_test();
      finish_run();
    endtask

    virtual task run_test();
      case (test_name)
        "workload": test_workload();
        "kernels": test_kernels();
        "ordering": test_ordering();
        "resets": test_resets();
        "config": test_config();
        "writeback": test_writeback();
        "cnn": test_cnn();
        "backpressure": test_backpressure();
        "apb": test_apb();
        "harris": test_harris();
        "model": test_model();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

endpackage
