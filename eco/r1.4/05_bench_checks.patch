--- a/tb/vpa_tb.sv
+++ b/tb/vpa_tb.sv
@@ -174,4 +174,30 @@
     bench.main();
   end
 
+`ifdef DESIGN_PROBES
+  // Probes inside the design, built only with DESIGN_PROBES defined. Sign-off
+  // builds the bench without them, as it must keep to the ports to run on the
+  // netlists too.
+  initial begin
+    wait (bench != null);
+    bench.probes = 1;
+  end
+
+  // the clk edge that ends the cycle in which the compute domain performs an access
+  always @(posedge clk)
+    if (bench != null && dut.u_config.perform === 1'b1) bench.note_perform(int'(dut.u_config.addr));
+
+  // the bridge's request fields change only at a rising edge of pclk that can
+  // start an access, never as presetn falls
+  realtime start_edge = -1.0;
+
+  always @(posedge pclk)
+    if (apb_sel === 1'b1 && presetn === 1'b1) start_edge = $realtime;
+
+  always @(dut.u_bridge.write, dut.u_bridge.addr, dut.u_bridge.wdata)
+    if (bench != null && bench.settled && $realtime != start_edge)
+      bench.fail($sformatf("the bridge's request fields changed to write %b addr %h wdata %h with no access starting (presetn %b)",
+                           dut.u_bridge.write, dut.u_bridge.addr, dut.u_bridge.wdata, presetn));
+`endif
+
 endmodule
--- a/tb/vpa_tb_pkg.sv
+++ b/tb/vpa_tb_pkg.sv
@@ -78,6 +78,34 @@
     endcase
   endfunction
 
+  // CNN taps issue one a cycle, except that with write-back no tap issues
+  // 10 + abank cycles after the last tap of a block
+  function automatic int cnn_cycles(int taps, int count, int abank, bit writeback);
+    bit blocked[int];
+    int cycle;
+    cycle = 0;
+    for (int block = 0; block < count; block++)
+      for (int tap = 0; tap < taps; tap++) begin
+        cycle++;
+        while (blocked.exists(cycle)) cycle++;
+        if (writeback && tap == taps - 1) blocked[cycle + 10 + abank] = 1;
+      end
+    return cycle + 22;
+  endfunction
+
+  // KCYCLES of a kernel started from idle and running alone
+  function automatic int kernel_cycles(bit [31:0] word, bit [31:0] src_desc, bit [31:0] aux_desc);
+    op_fields_t f;
+    f = decode_op(word);
+    case (f.opcode)
+      OP_CONV3X3: return 10 * f.count + 22;
+      OP_WINDOW: return 11 * f.count + 22;
+      OP_EWISE: return f.func == EW_SHL || f.func == EW_ASR ? 4 * f.count + 22 : 3 * f.count + (f.count - 1) / 4 + 22;
+      OP_CNN: return cnn_cycles(taps_of(aux_desc), f.count, src_desc[29:27], (f.func & CNN_NOWB) == 0);
+      default: return 0;
+    endcase
+  endfunction
+
   function automatic bit is_kernel(int opcode);
     return opcode == OP_CONV3X3 || opcode == OP_WINDOW || opcode == OP_EWISE || opcode == OP_CNN;
   endfunction
@@ -238,6 +266,7 @@
     int errors;
     int checked_words;
     int apb_accesses;
+    int kcycles_read;
 
     // clock edges and the reset window seen by the design
     int clk_edges;
@@ -248,6 +277,14 @@
     bit reset_active;
     bit settled;
     int first_accept_edge;
+    realtime clk_rise_time;
+    realtime accept_time;
+
+    // accesses performed in the compute domain, seen by probes inside the
+    // design in builds that have them
+    bit probes;
+    realtime perform_times[$];
+    int perform_offsets[$];
 
     // op stream
     typedef struct {
@@ -298,6 +335,11 @@
       $display("ERROR %0t: %s", $time, message);
     endfunction
 
+    function void note_perform(int offset);
+      perform_times.push_back($realtime);
+      perform_offsets.push_back(offset);
+    endfunction
+
     function int total_errors();
       return errors + model.errors + regs.errors;
     endfunction
@@ -322,6 +364,7 @@
       forever begin
         @(posedge bus.clk);
         clk_edges++;
+        clk_rise_time = $realtime;
         if (!bus.rst_n && !reset_sampled_low) begin
           reset_sampled_low = 1;
           reset_fall_edge = clk_edges;
@@ -468,6 +511,7 @@
       string label;
       f = decode_op(entry.word);
       ops_accepted++;
+      accept_time = $realtime + 0.05;
       if (first_accept_edge < 0) first_accept_edge = clk_edges + 1;
       if (reset_asserted) begin
         $display("note %0t: %s went in during a compute reset, so it is dropped", $time, entry.label);
@@ -811,6 +855,7 @@
       if (regs.kernel_seen) begin
         apb_read_check(ADDR_KCYCLES, 1, value);
         regs.note_kcycles(value[15:0], where);
+        kcycles_read = value[15:0];
       end
     endtask
 
--- a/tb/vpa_tests_pkg.sv
+++ b/tb/vpa_tests_pkg.sv
@@ -530,6 +530,7 @@
       kernel_rate(OP_CONV3X3, 0, 10, "CONV3X3");
       kernel_rate(OP_EWISE, EW_SHL, 4, "EWISE shl");
       kernel_rate(OP_EWISE, EW_ASR, 4, "EWISE asr");
+      kernel_cycles_alone();
     endtask
 
     // kernel rates
@@ -555,6 +556,47 @@
                        name, cycles[0], counts[0], cycles[1], counts[1], length));
     endtask
 
+    task kernel_cycles_case(int opcode, bit [31:0] src, bit [31:0] aux, int func, int count, string name);
+      int expected;
+      string label;
+      label = $sformatf("%s, %0d blocks, alone", name, count);
+      kernel(opcode, src, aux, column_region(192), 3, func, count, label);
+      wait_idle(label);
+      expected = kernel_cycles(encode_op(opcode, 0, 0, 0, 0, func, count), src, aux);
+      if (kcycles_read != expected) fail($sformatf("%s: KCYCLES %0d, expected %0d", label, kcycles_read, expected));
+    endtask
+
+    // KCYCLES of each kernel class started from idle, with the weights that
+    // the stream rates loaded at 100
+    task kernel_cycles_alone();
+      int counts[5];
+      int ewise[6];
+      int taps[8];
+      int blocks[8];
+      int banks[8];
+      int funcs[8];
+      streams_fast();
+      wait_idle("kernel cycles");
+      counts = '{1, 2, 7, 32, 64};
+      ewise = '{EW_ADD, EW_SUB, EW_ABSDIFF, EW_MIN, EW_MAX, EW_MUL};
+      foreach (counts[i]) begin
+        kernel_cycles_case(OP_CONV3X3, column_region(0, 64, 128, i % 2, i < 3), weight_region(0), 0, counts[i], "CONV3X3");
+        kernel_cycles_case(OP_WINDOW, column_region(0, 64, 128, i >= 2, i % 2), 32'($urandom), 3 + i % 2, counts[i], "WINDOW");
+        kernel_cycles_case(OP_EWISE, column_region(0), column_region(64), ewise[i], counts[i], $sformatf("EWISE function %0d", ewise[i]));
+        kernel_cycles_case(OP_EWISE, column_region(0), 32'($urandom), i % 2 ? EW_ASR : EW_SHL, counts[i], i % 2 ? "EWISE asr" : "EWISE shl");
+      end
+
+      // CNN with and without write-back, on both sides of 15 taps, where the
+      // activation bank decides the count
+      taps = '{9, 20, 64, 3, 3, 1, 5, 32};
+      blocks = '{1, 7, 2, 7, 7, 64, 7, 5};
+      banks = '{0, 3, 5, 0, 5, 1, 2, 4};
+      funcs = '{0, 0, 0, 0, 0, 0, CNN_KEEP, CNN_NOWB};
+      foreach (taps[i])
+        kernel_cycles_case(OP_CNN, act_region(0, banks[i]), weight_region(100, taps[i]), funcs[i], blocks[i],
+                           $sformatf("CNN of %0d taps from bank %0d, func %0d", taps[i], banks[i], funcs[i]));
+    endtask
+
     // stream rates
 
     // a LOAD or DRAIN alone, with its partner ready throughout, moves its N words in N consecutive cycles
@@ -1115,6 +1157,258 @@
           fail($sformatf("%s: writes to REVISION changed %s from %h to %h", where, names[i], first[i], last[i]));
     endtask
 
+    // one operation from idle, and a STATUS read whose request the compute
+    // domain samples exactly delay clk cycles after the operation was accepted.
+    // offset is the clk edge that ended the read's perform cycle, counted from
+    // the acceptance, or -1 in a build without probes. With pair set, a second
+    // CONV3X3 on other regions follows the first in the next cycle.
+    task status_point(int opcode, int count, int delay, output bit [31:0] value, output int offset, input bit pair = 0);
+      real setup;
+      real request;
+      real sample;
+      real accept;
+      realtime first_accept;
+      int periods;
+      int accepted;
+      bit slverr;
+      bit aborted;
+      int cycles;
+      bit [63:0] words[$];
+      periods = int'($ceil((delay + 3) * period_ns / pclk_period_ns)) + 1;
+
+      // the request, raised at the end of the setup phase, kept clear of clk edges
+      do begin
+        @(negedge bus.pclk);
+        setup = $realtime + periods * pclk_period_ns;
+        request = setup + pclk_period_ns / 2.0;
+        sample = clk_rise_time + period_ns * $ceil((request - clk_rise_time) / period_ns);
+      end while (sample - request < 0.3 || sample - request > period_ns - 0.3);
+      accept = sample - delay * period_ns;
+      perform_times.delete();
+      perform_offsets.delete();
+
+      fork
+        begin
+          repeat (periods) @(negedge bus.pclk);
+          apb_access(0, ADDR_STATUS, '0, value, slverr, aborted, cycles, 1);
+        end
+        begin
+          while ($realtime < accept - period_ns - 0.1) @(posedge bus.clk);
+          accepted = ops_accepted;
+          case (opcode)
+            OP_LOAD: begin
+              for (int i = 0; i < COLUMNS * count; i++) words.push_back(random_word(-1));
+              load(column_region(150), count, words, "LOAD for the STATUS sweep");
+            end
+            OP_DRAIN: drain(column_region(0), count, "DRAIN for the STATUS sweep");
+            OP_CONV3X3: kernel(OP_CONV3X3, column_region(0), weight_region(0), column_region(100), 4, 0, count, "CONV3X3 for the STATUS sweep");
+            OP_NOP: queue_op(encode_op(OP_NOP, $urandom_range(7), $urandom_range(7), $urandom_range(7), $urandom_range(63), $urandom_range(7), $urandom_range(255)),
+                             "NOP for the STATUS sweep");
+            default: reserved_op(opcode);
+          endcase
+          for (int edges = 0; ops_accepted == accepted && edges < delay + 100; edges++) @(posedge bus.clk);
+          first_accept = accept_time;
+          if (pair)
+            kernel(OP_CONV3X3, column_region(150), weight_region(0), column_region(120), 4, 0, count, "second CONV3X3 for the STATUS sweep");
+        end
+      join
+
+      if (aborted || slverr) fail($sformatf("STATUS read of the sweep ended with apb_slverr %0d, abandoned %0d", slverr, aborted));
+      if (first_accept - accept > 0.01 || accept - first_accept > 0.01 || apb_setup_time - setup > 0.1 || setup - apb_setup_time > 0.1)
+        fail($sformatf("STATUS sweep: %s accepted at %0t and read from %0t, where %0t and %0t were set", op_name(opcode),
+                       $rtoi(first_accept * 1000), $rtoi(apb_setup_time * 1000), $rtoi(accept * 1000), $rtoi(setup * 1000)));
+      if (pair && (accept_time - first_accept > period_ns + 0.01 || accept_time - first_accept < period_ns - 0.01))
+        fail($sformatf("STATUS sweep: the second CONV3X3 was accepted %0.2f ns after the first, not in the next cycle", accept_time - first_accept));
+      offset = -1;
+      foreach (perform_times[i])
+        if (offset < 0 && perform_times[i] > setup && perform_offsets[i] == ADDR_STATUS / 4)
+          offset = $rtoi((perform_times[i] - first_accept) / period_ns + 0.5);
+      if (probes && offset < 0) fail("STATUS sweep: the probe saw no STATUS read performed");
+    endtask
+
+    // STATUS read in each cycle around the end of an operation that runs alone:
+    // every value is the operation running (DONE as before, its busy bit alone,
+    // IDLE 0) or finished (DONE one higher, IDLE 1), never a mix. QUEUED is the
+    // busy bit of a NOP or a reserved opcode.
+    task status_sweep(int opcode, int count, int first_delay, int around);
+      int busy;
+      int done;
+      int running_offsets[$];
+      int finished_offsets[$];
+      int offset;
+      int last;
+      bit [31:0] value;
+      string name;
+      name = opcode == OP_NOP ? "NOP" : opcode > OP_CNN ? $sformatf("reserved opcode %0d", opcode) : $sformatf("%s of %0d blocks", op_name(opcode), count);
+      busy = opcode == OP_LOAD ? STATUS_LBUSY : opcode == OP_DRAIN ? STATUS_DBUSY : is_kernel(opcode) ? STATUS_KBUSY : STATUS_QUEUED;
+      wait_idle($sformatf("before the STATUS sweep of a %s", name));
+      apb_read_check(ADDR_STATUS, 1, value);
+      done = value[31:16];
+      for (int delay = first_delay; finished_offsets.size() < around; delay++) begin
+        string where;
+        bit counted;
+        if (delay > first_delay + 60) begin
+          fail($sformatf("STATUS sweep of a %s: no read showed it finished within %0d cycles", name, delay));
+          break;
+        end
+        status_point(opcode, count, delay, value, offset);
+        where = $sformatf("STATUS sampled %0d cycles after a %s was accepted", delay, name);
+        regs.check_status(value, 0, where);
+        counted = value[31:16] == 16'(done + 1);
+        if (counted ? value[4:0] != 5'b10000 : value[31:16] != done || value[4:0] != 5'(1 << busy))
+          fail($sformatf("%s: STATUS %h is neither running (DONE %0d, busy bits %b) nor finished (DONE %0d, IDLE)",
+                         where, value, done, 4'(1 << busy), 16'(done + 1)));
+        if (counted) begin
+          finished_offsets.push_back(offset);
+        end else begin
+          if (finished_offsets.size() > 0) fail($sformatf("%s: STATUS %h shows it running after a read that showed it finished", where, value));
+          running_offsets.push_back(offset);
+        end
+        done = (done + 1) % 65536;
+        wait_idle(where);
+      end
+      if (running_offsets.size() < around)
+        fail($sformatf("STATUS sweep of a %s: only %0d reads before the first that showed it finished", name, running_offsets.size()));
+      if (!probes) begin
+        $display("note: STATUS sweep of a %s: %0d reads running, %0d finished; the cycles of the reads were not recorded in this build",
+                 name, running_offsets.size(), finished_offsets.size());
+        return;
+      end
+
+      // every cycle from around before the end to around - 1 after it
+      last = finished_offsets[0];
+      foreach (running_offsets[i]) if (running_offsets[i] >= last)
+        fail($sformatf("STATUS sweep of a %s: a read in cycle %0d showed it running, one in cycle %0d finished", name, running_offsets[i], last));
+      for (int cycle = last - around; cycle < last + around; cycle++) begin
+        bit hit;
+        hit = 0;
+        foreach (running_offsets[i]) if (running_offsets[i] == cycle) hit = 1;
+        foreach (finished_offsets[i]) if (finished_offsets[i] == cycle) hit = 1;
+        if (!hit)
+          fail($sformatf("STATUS sweep of a %s: no read in cycle %0d, %0d from its end", name, cycle, cycle - last));
+      end
+      $display("STATUS sweep of a %s: reads in cycles %0d to %0d after its acceptance, its end in cycle %0d",
+               name, running_offsets.size() > 0 ? running_offsets[0] : last, finished_offsets[finished_offsets.size() - 1], last);
+    endtask
+
+    // STATUS read in each cycle around the ends of two CONV3X3 on disjoint
+    // regions, the second accepted in the cycle after the first, so that it
+    // starts before the first's last bank write. Each value shows both running
+    // (DONE as before), the second alone (DONE one higher) or both finished
+    // (DONE two higher, IDLE 1). KBUSY alone is set in the first two, so it
+    // stays 1 through the first's end.
+    task status_pair_sweep(int count, int first_delay, int around);
+      int done;
+      int kcycles;
+      int stages[$];
+      int delays[$];
+      int offsets[$];
+      int tally[3];
+      int first_end;
+      int second_end;
+      int start;
+      int offset;
+      bit [31:0] value;
+      string name;
+      name = $sformatf("two CONV3X3 of %0d blocks", count);
+      wait_idle($sformatf("before the STATUS sweep of %s", name));
+      apb_read_check(ADDR_STATUS, 1, value);
+      done = value[31:16];
+      kcycles = -1;
+      tally = '{0, 0, 0};
+      for (int delay = first_delay; tally[2] < around; delay++) begin
+        string where;
+        int stage;
+        if (delay > first_delay + 100) begin
+          fail($sformatf("STATUS sweep of %s: no read showed both finished within %0d cycles", name, delay));
+          break;
+        end
+        status_point(OP_CONV3X3, count, delay, value, offset, 1);
+        where = $sformatf("STATUS sampled %0d cycles after the first of %s was accepted", delay, name);
+        regs.check_status(value, 0, where);
+        stage = 16'(value[31:16] - done);
+        if (stage > 2 || value[4:0] != (stage == 2 ? 5'b10000 : 5'b00001))
+          fail($sformatf("%s: STATUS %h is neither both running (DONE %0d), the second alone (DONE %0d) with KBUSY alone, nor both finished (DONE %0d, IDLE)",
+                         where, value, done, 16'(done + 1), 16'(done + 2)));
+        if (stage <= 2) begin
+          if (stages.size() > 0 && stage < stages[$])
+            fail($sformatf("%s: STATUS %h shows fewer kernels finished than the read a cycle earlier", where, value));
+          stages.push_back(stage);
+          delays.push_back(delay);
+          offsets.push_back(offset);
+          tally[stage]++;
+        end
+        done = (done + 2) % 65536;
+        wait_idle(where);
+
+        // the delays stand for cycles only while both kernels keep the same timing
+        if (kcycles >= 0 && kcycles_read != kcycles)
+          fail($sformatf("%s: KCYCLES %0d, where the reads before gave %0d", where, kcycles_read, kcycles));
+        kcycles = kcycles_read;
+      end
+      if (tally[0] < around || tally[1] < around) begin
+        fail($sformatf("STATUS sweep of %s: %0d reads before the first's end and %0d between the ends, fewer than %0d",
+                       name, tally[0], tally[1], around));
+        return;
+      end
+
+      // KCYCLES of the second dates its start from its end
+      first_end = -1;
+      second_end = -1;
+      foreach (stages[i]) begin
+        if (first_end < 0 && stages[i] >= 1) first_end = probes ? offsets[i] : delays[i];
+        if (second_end < 0 && stages[i] == 2) second_end = probes ? offsets[i] : delays[i];
+      end
+      start = second_end - kcycles;
+      if (start >= first_end) begin
+        fail($sformatf("STATUS sweep of %s: the second started %0d cycles after the first's end (KCYCLES %0d, %0d cycles between the ends), so they never ran together",
+                       name, start - first_end, kcycles, second_end - first_end));
+        return;
+      end
+      if (!probes) begin
+        $display("note: STATUS sweep of %s: %0d reads with both running, %0d with the second alone, %0d with both finished; the second started %0d cycles before the first's end; the cycles of the reads were not recorded in this build",
+                 name, tally[0], tally[1], tally[2], first_end - start);
+        return;
+      end
+
+      // every cycle from around before the first's end to around - 1 after the second's
+      foreach (stages[i])
+        if (offsets[i] < first_end ? stages[i] != 0 : offsets[i] < second_end ? stages[i] != 1 : stages[i] != 2)
+          fail($sformatf("STATUS sweep of %s: a read in cycle %0d showed %0d finished, with the ends in cycles %0d and %0d",
+                         name, offsets[i], stages[i], first_end, second_end));
+      for (int cycle = first_end - around; cycle < second_end + around; cycle++) begin
+        bit hit;
+        hit = 0;
+        foreach (offsets[i]) if (offsets[i] == cycle) hit = 1;
+        if (!hit) fail($sformatf("STATUS sweep of %s: no read in cycle %0d, %0d from the first's end", name, cycle, cycle - first_end));
+      end
+      $display("STATUS sweep of %s: reads in cycles %0d to %0d after the first's acceptance, the first's end in cycle %0d, the second's start in cycle %0d and end in cycle %0d",
+               name, offsets[0], offsets[offsets.size() - 1], first_end, start, second_end);
+    endtask
+
+    task status_at_end();
+      streams_fast();
+      wait_idle("before the STATUS sweeps");
+      set_desc(0, column_region(0));
+      set_desc(1, weight_region(0));
+      set_desc(2, column_region(100));
+      set_desc(3, column_region(150));
+      set_desc(4, column_region(120));
+
+      // each sweep starts 8 cycles before the least time its operation can
+      // take, which is KCYCLES for the kernel and one cycle a word for the streams
+      status_sweep(OP_CONV3X3, 2, kernel_cycles(encode_op(OP_CONV3X3, 0, 0, 0, 0, 0, 2), 0, 0) - 8, 4);
+      status_pair_sweep(2, kernel_cycles(encode_op(OP_CONV3X3, 0, 0, 0, 0, 0, 2), 0, 0) - 8, 4);
+      status_sweep(OP_LOAD, 4, 4 * COLUMNS - 8, 4);
+      status_sweep(OP_DRAIN, 4, 4 * COLUMNS - 8, 4);
+
+      // A NOP or a reserved opcode is queued for two cycles after its
+      // acceptance. Their sweeps start at delay -1, the read performed in the
+      // first cycle after the acceptance, as a read before it shows STATUS idle.
+      status_sweep(OP_NOP, 1, -1, 2);
+      status_sweep(15, 1, -1, 2);
+    endtask
+
     task test_apb();
       bit [31:0] value;
       bit [31:0] kcycles;
@@ -1230,6 +1524,7 @@
       if (!value[STATUS_KBUSY]) fail($sformatf("STATUS %h during a long CONV3X3", value));
       drain(column_region(150), 2, "DRAIN of the CONV3X3 of the held LOAD");
       wait_idle("status bits");
+      status_at_end();
       check_all_registers("end of the APB run");
     endtask
 
@@ -1549,8 +1844,64 @@
       wait_idle("after accesses in reset");
     endtask
 
+    // a write of DESC3 cut by presetn in the given clk cycle of its crossing,
+    // counted from the edge that first samples the request (0: the fall comes
+    // between the request and that edge). The descriptor keeps its whole old
+    // value or takes the whole new one, and the new one once that edge has
+    // sampled the request. No other register changes.
+    task presetn_in_crossing(int cycle, bit [31:0] old_value, bit [31:0] values[13], output bit taken);
+      string names[13];
+      bit [31:0] new_value;
+      bit [31:0] last[13];
+      bit [31:0] rdata;
+      bit [31:0] value;
+      bit slverr;
+      bit aborted;
+      int cycles;
+      real request;
+      real sample;
+      real fall;
+      string where;
+      names = '{"ID", "STATUS", "KCYCLES", "CONVMAX", "SCRATCH", "DESC0", "DESC1", "DESC2", "DESC3", "DESC4", "DESC5", "DESC6", "DESC7"};
+      new_value = ~old_value;
+      if (regs.desc[3] != old_value) apb_write_check(ADDR_DESC + 12, old_value);
+
+      fork
+        apb_access(1, ADDR_DESC + 12, new_value, rdata, slverr, aborted, cycles);
+        begin
+          wait (bus.apb_sel === 1'b1);
+          request = $realtime + pclk_period_ns / 2.0;
+          sample = clk_rise_time + period_ns * $ceil((request - clk_rise_time) / period_ns);
+          if (sample - request < 0.05) sample += period_ns;
+          fall = cycle == 0 ? (request + sample) / 2.0 : sample + (cycle - 0.5) * period_ns;
+          #(fall - $realtime);
+          pulse_presetn(presetn_minimum());
+        end
+      join
+      where = $sformatf("presetn %0.2f ns after the request of a DESC3 write, in cycle %0d of its crossing", fall - request, cycle);
+
+      apb_access(0, ADDR_DESC + 12, '0, value, slverr, aborted, cycles);
+      if (slverr || aborted) fail($sformatf("%s: the first access after presetn ended with apb_slverr %0d", where, slverr));
+      taken = value == new_value;
+      if (value == new_value) begin
+        regs.desc[3] = new_value;
+      end else if (value != old_value) begin
+        fail($sformatf("%s: DESC3 reads %h, neither the old %h nor the new %h", where, value, old_value, new_value));
+        regs.desc[3] = value;
+      end else if (cycle > 0) begin
+        fail($sformatf("%s: DESC3 kept its old value %h, though the request was sampled %0.2f ns before presetn fell",
+                       where, value, fall - sample));
+      end
+      register_snapshot(last);
+      foreach (last[i])
+        if (i != 8 && last[i] != values[i]) fail($sformatf("%s: %s changed from %h to %h", where, names[i], values[i], last[i]));
+    endtask
+
     task test_resets();
       real access_ns;
+      bit [31:0] old_value;
+      bit [31:0] values[13];
+      string kept;
       bit [31:0] rdata;
       bit slverr;
       bit aborted;
@@ -1617,6 +1968,20 @@
       drain(column_region(100), 24, "DRAIN of the CONV3X3 beside presetn");
       drain(column_region(160), 12, "DRAIN of the LOAD beside presetn");
       wait_idle("presetn in mid-traffic");
+
+      // presetn in each clk cycle of a descriptor write's crossing, to the end
+      // of its handshake
+      old_value = 32'($urandom);
+      apb_write_check(ADDR_DESC + 12, old_value);
+      access_ns = $realtime - apb_setup_time;
+      register_snapshot(values);
+      kept = "";
+      for (int cycle = 0; cycle * period_ns < access_ns + 2.0 * pclk_period_ns; cycle++) begin
+        bit taken;
+        presetn_in_crossing(cycle, old_value, values, taken);
+        kept = {kept, taken ? "n" : "o"};
+      end
+      $display("DESC3 write cut by presetn in cycles 0 to %0d of its crossing: %s (o old value, n new)", kept.len() - 1, kept);
       check_all_registers("end of the resets run");
     endtask
 
