--- a/model/vpa_model_pkg.sv
+++ b/model/vpa_model_pkg.sv
@@ -283,11 +283,11 @@
     bit [15:0] rf[ROWS][COLUMNS][8];
     bit [31:0] p[ROWS][COLUMNS];
     bit [39:0] acc[ROWS][COLUMNS];
+    bit [39:0] cnn_acc[ROWS][COLUMNS];
     bit [15:0] r[ROWS][COLUMNS];
 
     // the direct formula's CNN sums
     longint cnn_sum[ROWS][COLUMNS];
-    bit keep_defined;
 
     bit [63:0] pixels[$];
     expected_word results[$];
@@ -330,12 +330,12 @@
           a[row][column] = '0;
           p[row][column] = '0;
           acc[row][column] = '0;
+          cnn_acc[row][column] = '0;
           r[row][column] = '0;
           cnn_sum[row][column] = 0;
           for (int i = 0; i < 8; i++) rf[row][column][i] = '0;
         end
       end
-      keep_defined = 1;
     endfunction
 
     function void fail(string message);
@@ -530,8 +530,6 @@
           longint sum[ROWS][COLUMNS];
           taps = aux.south == 0 ? 256 : aux.south;
           ok = 1;
-          if ((f.func & CNN_KEEP) != 0 && !keep_defined)
-            fail("CNN with KEEP after a kernel that is not CNN: the interface leaves its start sum undefined");
           for (int row = 0; row < ROWS; row++)
             for (int c = 0; c < COLUMNS; c++)
               sum[row][c] = (f.func & CNN_KEEP) != 0 ? cnn_sum[row][c] : 0;
@@ -853,13 +851,21 @@
           end
 
           // accumulate
+          // CNN alone multiplies the activation operand. Its MACs add to the
+          // CNN sum and load it as well as ACC, so that KEEP starts from the
+          // last CNN whatever kernels ran since.
           j = n - 3 - c;
           if (j >= 0 && j < beats.size() && beats[j].uop.valid && beats[j].uop.mac != MAC_NONE) begin
             for (int row = 0; row < ROWS; row++) begin
               longint product;
+              longint held;
+              bit cnn;
+              cnn = beats[j].uop.msrc == MSRC_AW;
               product = longint'(signed'(p_old[row][c]));
+              held = cnn ? longint'(signed'(cnn_acc[row][c])) : longint'(signed'(acc_old[row][c]));
               if (beats[j].uop.mac == MAC_START) acc[row][c] = 40'(product);
-              else acc[row][c] = 40'(longint'(signed'(acc_old[row][c])) + product);
+              else acc[row][c] = 40'(held + product);
+              if (cnn) cnn_acc[row][c] = acc[row][c];
             end
           end
 
@@ -885,7 +891,7 @@
       end
     endfunction
 
-    function void compare_paths(op_fields_t f, string label, ref write_t expected[$], ref write_t seen[$]);
+    function void compare_paths(string label, ref write_t expected[$], ref write_t seen[$]);
       int position[int];
       if (expected.size() != seen.size()) begin
         mismatches++;
@@ -904,15 +910,14 @@
                          expected[i].bank, seen[position[key]].value, expected[i].value));
         end
       end
-      if (f.opcode == OP_CNN) begin
-        for (int row = 0; row < ROWS; row++)
-          for (int c = 0; c < COLUMNS; c++)
-            if (wrap40(longint'(signed'(acc[row][c]))) != cnn_sum[row][c]) begin
-              mismatches++;
-              fail($sformatf("%s: PE (%0d, %0d) holds %0d and the formula's sum is %0d", label, row, c,
-                             wrap40(longint'(signed'(acc[row][c]))), cnn_sum[row][c]));
-            end
-      end
+      // after every kernel, since the others must leave the CNN sum alone
+      for (int row = 0; row < ROWS; row++)
+        for (int c = 0; c < COLUMNS; c++)
+          if (wrap40(longint'(signed'(cnn_acc[row][c]))) != cnn_sum[row][c]) begin
+            mismatches++;
+            fail($sformatf("%s: PE (%0d, %0d) holds the CNN sum %0d and the formula's is %0d", label, row, c,
+                           wrap40(longint'(signed'(cnn_acc[row][c]))), cnn_sum[row][c]));
+          end
     endfunction
 
     // one accepted operation, with the descriptors captured at acceptance
@@ -981,7 +986,7 @@
           formula(f, src, aux, dst, expected);
           expand(f, src, aux, dst, beats);
           run_beats(beats, seen);
-          compare_paths(f, label, expected, seen);
+          compare_paths(label, expected, seen);
           foreach (expected[i]) formula_known[expected[i].bank * WORDS + expected[i].address] = expected[i].known;
           foreach (seen[i]) begin
             int key;
@@ -993,7 +998,6 @@
             write_word(seen[i].bank, seen[i].address, seen[i].value, formula_known.exists(key) ? formula_known[key] : 1'b0,
                        $sformatf("%s block %0d column %0d", label, seen[i].block, seen[i].bank));
           end
-          keep_defined = f.opcode == OP_CNN;
         end
         default: ;
       endcase
--- a/tb/vpa_tests_pkg.sv
+++ b/tb/vpa_tests_pkg.sv
@@ -14,7 +14,6 @@
     // building blocks of the tests
 
     int desc_cursor;
-    bit queued_cnn_last;
 
     function bit [31:0] column_region(int base, int north = 0, int south = 0, bit has_north = 0, bit has_south = 0);
       return encode_region(base, north, south, has_north, has_south, 0, 0);
@@ -63,7 +62,6 @@
       if (opcode == OP_DRAIN || is_kernel(opcode)) place(src, taken, s);
       if (uses_aux) place(aux, taken, a);
       if (opcode == OP_LOAD || is_kernel(opcode)) place(dst, taken, d);
-      if (is_kernel(opcode)) queued_cnn_last = opcode == OP_CNN;
       queue_op(encode_op(opcode, s, a, d, shift, func, count & 255), label);
     endtask
 
@@ -228,7 +226,6 @@
             base = dst + k.count + second_gap;
           end
           k.func = $urandom_range(3);
-          if (!queued_cnn_last) k.func = k.func & CNN_NOWB;
           k.shift = random_shift(30);
           k.src = act_region(base, $urandom_range(5));
           k.aux = weight_region($urandom_range(256 - taps), taps);
@@ -279,14 +276,12 @@
         bit [31:0] word;
         pick = $urandom_range(99);
         k = random_kernel(pick < 30 ? OP_CONV3X3 : pick < 45 ? OP_WINDOW : pick < 75 ? OP_EWISE : OP_CNN, random_count(64));
-        if (k.opcode == OP_CNN && !own.keep_defined) k.func = k.func & ~CNN_KEEP;
         foreach (desc[j]) desc[j] = 32'($urandom);
         desc[1] = k.src;
         desc[2] = k.aux;
         desc[5] = k.dst;
         word = encode_op(k.opcode, 1, 2, 5, k.shift, k.func, k.count);
         own.execute(word, desc, $sformatf("self-test %0d %s", i, describe(k)));
-        queued_cnn_last = k.opcode == OP_CNN;
         runs++;
         if (i % 50 == 49)
           for (int w = 0; w < WORDS; w++) own.poke($urandom_range(BANKS - 1), w, random_word($urandom_range(3)));
@@ -1047,7 +1042,6 @@
       wait_idle("stacked layers");
 
       // random passes on every activation bank
-      queued_cnn_last = 1;
       for (int i = 0; i < 14; i++) begin
         k = random_kernel(OP_CNN, random_count(8));
         issue_kernel(k, describe(k));
@@ -1058,6 +1052,160 @@
       wait_idle("final drain");
     endtask
 
+    // KEEP after other kernels
+
+    task load_value(bit [31:0] dst, int count, longint value, string label);
+      bit [63:0] words[$];
+      repeat ((dst[26] ? 2 : COLUMNS) * count) words.push_back(lanes(value, value, value, value));
+      load(dst, count, words, label);
+    endtask
+
+    // the model's block against a value worked out by hand, so that the
+    // drains hold the design to that value too
+    function void expect_block(int address, longint value, string label);
+      for (int c = 0; c < COLUMNS; c++)
+        if (model.bank[c][address] != lanes(value, value, value, value))
+          fail($sformatf("%s: the model gives %h in column %0d at address %0d, not %0d in every lane", label,
+                         model.bank[c][address], c, address, value));
+    endfunction
+
+    task test_keep();
+      bit [63:0] words[$];
+      kernel_t k;
+      streams_fast();
+
+      // weights of 2 and activations of 1 give a CNN sum of 2 a block
+      load_value(column_region(0), 1, 1, "LOAD of the activations");
+      load_value(weight_region(0, 1), 1, 2, "LOAD of one tap of weights");
+      load_value(column_region(100), 2, 1, "LOAD of the CONV3X3 source");
+      load_value(weight_region(20, 9), 9, 1, "LOAD of the coefficients");
+      load_value(column_region(102), 2, 5, "LOAD of the second EWISE source");
+      for (int b = 0; b < 3; b++)
+        for (int c = 0; c < COLUMNS; c++) words.push_back(lanes(b + 1, b + 1, b + 1, b + 1));
+      load(column_region(10), 3, words, "LOAD of the activations of three blocks");
+      wait_idle("keep setup");
+
+      // the first kernel since the reset starts from 0
+      kernel(OP_CNN, act_region(0, 0), weight_region(0, 1), column_region(210), 0, CNN_KEEP, 1, "CNN KEEP as the first kernel");
+      drain(column_region(210), 1, "DRAIN of the first CNN KEEP");
+      wait_idle("CNN KEEP as the first kernel");
+      expect_block(210, 2, "CNN KEEP as the first kernel");
+
+      // release 1.7's failing case, in its own descriptors and op words
+      set_desc(0, 32'h0000_0000);
+      set_desc(1, 32'h0401_0000);
+      set_desc(2, 32'h0000_00c8);
+      set_desc(3, 32'h0000_0064);
+      set_desc(4, 32'h0400_0014);
+      set_desc(5, 32'h0000_0096);
+      queue_op(32'h6050_0801, "CNN NOWB before a CONV3X3");
+      queue_op(32'h3728_0002, "CONV3X3 between the CNN passes");
+      queue_op(32'h6050_0401, "CNN KEEP after a CONV3X3");
+      queue_op(32'h2400_0001, "DRAIN of the CNN KEEP after a CONV3X3");
+      wait_idle("CNN KEEP after a CONV3X3");
+      expect_block(200, 4, "CNN KEEP after a CONV3X3");
+      drain(column_region(150), 2, "DRAIN of the CONV3X3 between the passes");
+
+      // WINDOW, EWISE and all three in place of the CONV3X3
+      kernel(OP_CNN, act_region(0, 0), weight_region(0, 1), column_region(201), 0, CNN_NOWB, 1, "CNN NOWB before a WINDOW");
+      kernel(OP_WINDOW, column_region(102), 0, column_region(160), 0, 4, 2, "WINDOW max between the CNN passes");
+      kernel(OP_CNN, act_region(0, 0), weight_region(0, 1), column_region(201), 0, CNN_KEEP, 1, "CNN KEEP after a WINDOW");
+      drain(column_region(201), 1, "DRAIN of the CNN KEEP after a WINDOW");
+      drain(column_region(160), 2, "DRAIN of the WINDOW between the passes");
+      kernel(OP_CNN, act_region(0, 0), weight_region(0, 1), column_region(202), 0, CNN_NOWB, 1, "CNN NOWB before an EWISE");
+      kernel(OP_EWISE, column_region(100), column_region(102), column_region(170), 0, EW_ADD, 2, "EWISE add between the CNN passes");
+      kernel(OP_CNN, act_region(0, 0), weight_region(0, 1), column_region(202), 0, CNN_KEEP, 1, "CNN KEEP after an EWISE");
+      drain(column_region(202), 1, "DRAIN of the CNN KEEP after an EWISE");
+      drain(column_region(170), 2, "DRAIN of the EWISE between the passes");
+      kernel(OP_CNN, act_region(0, 0), weight_region(0, 1), column_region(203), 0, CNN_NOWB, 1, "CNN NOWB before three kernels");
+      kernel(OP_CONV3X3, column_region(102), weight_region(20), column_region(150), 1, 0, 2, "CONV3X3 between the CNN passes");
+      kernel(OP_WINDOW, column_region(100), 0, column_region(160), 0, 3, 2, "WINDOW min between the CNN passes");
+      kernel(OP_EWISE, column_region(102), column_region(102), column_region(170), 2, EW_MUL, 2, "EWISE mul between the CNN passes");
+      kernel(OP_CNN, act_region(0, 0), weight_region(0, 1), column_region(203), 0, CNN_KEEP, 1, "CNN KEEP after three kernels");
+      drain(column_region(203), 1, "DRAIN of the CNN KEEP after three kernels");
+      drain(column_region(150), 2, "DRAIN of the CONV3X3 between the passes");
+      drain(column_region(160), 2, "DRAIN of the WINDOW between the passes");
+      drain(column_region(170), 2, "DRAIN of the EWISE between the passes");
+      wait_idle("CNN KEEP after WINDOW and EWISE");
+      expect_block(201, 4, "CNN KEEP after a WINDOW");
+      expect_block(202, 4, "CNN KEEP after an EWISE");
+      expect_block(203, 4, "CNN KEEP after three kernels");
+
+      // KEEP over three blocks after an EWISE chains 2 + 2, + 4 and + 6,
+      // and KEEP with NOWB after a CONV3X3 carries 14 on to the next pass
+      kernel(OP_CNN, act_region(0, 0), weight_region(0, 1), column_region(220), 0, CNN_NOWB, 1, "CNN NOWB before the chained blocks");
+      kernel(OP_EWISE, column_region(100), column_region(102), column_region(170), 0, EW_SUB, 2, "EWISE sub between the CNN passes");
+      kernel(OP_CNN, act_region(10, 4), weight_region(0, 1), column_region(220), 0, CNN_KEEP, 3, "CNN KEEP of three blocks after an EWISE");
+      drain(column_region(220), 3, "DRAIN of the chained blocks");
+      kernel(OP_CNN, act_region(0, 0), weight_region(0, 1), column_region(223), 0, CNN_NOWB, 1, "CNN NOWB before the chained NOWB blocks");
+      kernel(OP_CONV3X3, column_region(100), weight_region(20), column_region(150), 0, 0, 2, "CONV3X3 between the CNN passes");
+      kernel(OP_CNN, act_region(10, 2), weight_region(0, 1), column_region(223), 0, CNN_KEEP | CNN_NOWB, 3,
+             "CNN KEEP and NOWB of three blocks after a CONV3X3");
+      kernel(OP_WINDOW, column_region(102), 0, column_region(160), 0, 4, 2, "WINDOW max between the CNN passes");
+      kernel(OP_CNN, act_region(0, 0), weight_region(0, 1), column_region(223), 0, CNN_KEEP, 1, "CNN KEEP after the chained NOWB blocks");
+      drain(column_region(223), 1, "DRAIN of the pass after the chained NOWB blocks");
+      wait_idle("CNN KEEP with counts above one");
+      expect_block(220, 4, "CNN KEEP of three blocks, block 0");
+      expect_block(221, 8, "CNN KEEP of three blocks, block 1");
+      expect_block(222, 14, "CNN KEEP of three blocks, block 2");
+      expect_block(223, 16, "CNN KEEP after the chained NOWB blocks");
+
+      // a weight reload and a DRAIN between the passes
+      kernel(OP_CNN, act_region(0, 0), weight_region(0, 1), column_region(204), 0, CNN_NOWB, 1, "CNN NOWB before a LOAD and a DRAIN");
+      load_value(weight_region(40, 1), 1, 3, "LOAD of weights between the CNN passes");
+      drain(column_region(100), 4, "DRAIN between the CNN passes");
+      kernel(OP_CNN, act_region(0, 0), weight_region(40, 1), column_region(204), 0, CNN_KEEP, 1, "CNN KEEP after a LOAD and a DRAIN");
+      drain(column_region(204), 1, "DRAIN of the CNN KEEP after a LOAD and a DRAIN");
+      wait_idle("CNN KEEP after a LOAD and a DRAIN");
+      expect_block(204, 5, "CNN KEEP after a LOAD and a DRAIN");
+
+      // rst_n clears the sum, whichever kernel ran last
+      for (int round = 0; round < 2; round++) begin
+        kernel(OP_CNN, act_region(0, 0), weight_region(0, 1), column_region(205 + round), 0, CNN_NOWB, 1, "CNN NOWB before rst_n");
+        if (round == 1) kernel(OP_CONV3X3, column_region(100), weight_region(20), column_region(150), 0, 0, 2, "CONV3X3 before rst_n");
+        wait_idle("CNN NOWB before rst_n");
+        pulse_rst_n(rst_n_minimum());
+        apb_first_after_reset(0, ADDR_ID, 0, "rst_n between the CNN passes");
+        kernel(OP_CNN, act_region(0, 0), weight_region(0, 1), column_region(205 + round), 0, CNN_KEEP, 1, "CNN KEEP after rst_n");
+        drain(column_region(205 + round), 1, "DRAIN of the CNN KEEP after rst_n");
+        wait_idle("CNN KEEP after rst_n");
+        expect_block(205 + round, 2, "CNN KEEP after rst_n");
+      end
+
+      // random data: a pass, the other kernels in turn and a pass with KEEP
+      fill_banks(-1);
+      wait_idle("random data");
+      for (int round = 0; round < 6; round++) begin
+        int order[3];
+        order = '{OP_CONV3X3, OP_WINDOW, OP_EWISE};
+        k = random_kernel(OP_CNN, 1 + round % 3);
+        k.func = CNN_NOWB | (round % 2 == 0 ? 0 : CNN_KEEP);
+        issue_kernel(k, describe(k));
+        for (int i = 0; i < 3; i++) begin
+          k = random_kernel(order[(i + round) % 3], random_count(16));
+          issue_kernel(k, describe(k));
+          drain_result(k, "result of the kernel between the CNN passes");
+        end
+        k = random_kernel(OP_CNN, 1 + round % 4);
+        k.func = CNN_KEEP;
+        issue_kernel(k, describe(k));
+        drain_result(k, "result of the CNN KEEP");
+      end
+      wait_idle("random passes");
+
+      // random mix, with KEEP after any kernel
+      for (int i = 0; i < 30; i++) begin
+        int pick;
+        pick = $urandom_range(99);
+        k = random_kernel(pick < 25 ? OP_CONV3X3 : pick < 40 ? OP_WINDOW : pick < 60 ? OP_EWISE : OP_CNN, random_count(16));
+        issue_kernel(k, describe(k));
+        if ($urandom_range(9) < 6) drain_result(k, "result of the kernel before");
+      end
+      wait_idle("random mix");
+      drain_all("end of the keep run");
+      wait_idle("final drain");
+    endtask
+
     // random valid and ready on every stream, with long stalls
 
     task test_backpressure();
@@ -2084,7 +2232,14 @@
         "resets": test_resets();
         "config": test_config();
         "writeback": test_writeback();
-        "cnn": test_cnn();
+        "cnn": begin
+          test_cnn();
+          wait_idle("cnn test");
+          pulse_rst_n(rst_n_minimum());
+          apb_first_after_reset(0, ADDR_ID, 0, "rst_n between the cnn and keep tests");
+          test_keep();
+        end
+        "keep": test_keep();
         "backpressure": test_backpressure();
         "apb": test_apb();
         "harris": test_harris();
