--- a/tb/vpa_tb_pkg.sv
+++ b/tb/vpa_tb_pkg.sv
@@ -5,12 +5,14 @@
   import vpa_model_pkg::*;
 
   localparam bit [31:0] ID_VALUE = 32'h5650_4104;
+  localparam bit [31:0] REVISION_VALUE = 32'h0000_0101;
 
   localparam int ADDR_ID = 'h000;
   localparam int ADDR_STATUS = 'h004;
   localparam int ADDR_KCYCLES = 'h008;
   localparam int ADDR_CONVMAX = 'h00C;
   localparam int ADDR_SCRATCH = 'h010;
+  localparam int ADDR_REVISION = 'h014;
   localparam int ADDR_DESC = 'h040;
 
   localparam int STATUS_KBUSY = 0;
@@ -127,7 +129,7 @@
       int offset;
       offset = address & 'hffc;
       return offset == ADDR_ID || offset == ADDR_STATUS || offset == ADDR_KCYCLES || offset == ADDR_CONVMAX ||
-             offset == ADDR_SCRATCH || (offset >= ADDR_DESC && offset < ADDR_DESC + 32);
+             offset == ADDR_SCRATCH || offset == ADDR_REVISION || (offset >= ADDR_DESC && offset < ADDR_DESC + 32);
     endfunction
 
     function void note_accept(bit [31:0] word);
@@ -714,6 +716,7 @@
             fail($sformatf("%s: CONVMAX %0d is below a CONV3X3 of %0d cycles", where, value, regs.convmax_floor));
         end
         ADDR_SCRATCH: if (value != regs.scratch) fail($sformatf("%s: SCRATCH %h, expected %h", where, value, regs.scratch));
+        ADDR_REVISION: if (value != REVISION_VALUE) fail($sformatf("%s: REVISION %h, expected %h", where, value, REVISION_VALUE));
         default: begin
           int index;
           index = (offset - ADDR_DESC) / 4;
@@ -748,7 +751,7 @@
         ADDR_STATUS: if (value[STATUS_BADOP]) regs.note_badop_clear();
         ADDR_CONVMAX: regs.note_convmax_clear();
         ADDR_SCRATCH: regs.scratch = value;
-        ADDR_ID, ADDR_KCYCLES: ;
+        ADDR_ID, ADDR_KCYCLES, ADDR_REVISION: ;
         default: regs.desc[index] = value;
       endcase
     endtask
--- a/tb/vpa_tests_pkg.sv
+++ b/tb/vpa_tests_pkg.sv
@@ -770,6 +770,11 @@
         issue_kernel(k, describe(k));
         drain_result(k, "result of the kernel before");
         set_desc($urandom_range(7), 32'($urandom));
+        if (i % 6 == 2) begin
+          // REVISION written and read while operations run
+          apb_write_check(ADDR_REVISION + i % 4, i % 12 == 2 ? 32'hffff_ffff : 32'h0);
+          apb_read_check(ADDR_REVISION, 0, value);
+        end
         if (i % 8 == 7) wait_idle($sformatf("descriptor writes, step %0d", i));
       end
       wait_idle("descriptor writes");
@@ -794,6 +799,7 @@
       wait_idle("held load");
       drain_all("end of the config run");
       wait_idle("final drain");
+      check_all_registers("end of the config run");
     endtask
 
     // write-back and ALU at their extremes
@@ -1072,12 +1078,47 @@
       if (!regs.kernel_seen && value != 0) fail($sformatf("%s: KCYCLES %0d with no kernel since reset", where, value));
       apb_read_check(ADDR_CONVMAX, 1, value);
       apb_read_check(ADDR_SCRATCH, 1, value);
+      apb_read_check(ADDR_REVISION, 1, value);
       for (int i = 0; i < 8; i++) apb_read_check(ADDR_DESC + 4 * i, 1, value);
     endtask
 
+    // every register but REVISION, read while idle so that STATUS and the
+    // counters hold still
+    task register_snapshot(output bit [31:0] values[13]);
+      apb_read_check(ADDR_ID, 1, values[0]);
+      apb_read_check(ADDR_STATUS, 1, values[1]);
+      apb_read_check(ADDR_KCYCLES, 1, values[2]);
+      apb_read_check(ADDR_CONVMAX, 1, values[3]);
+      apb_read_check(ADDR_SCRATCH, 1, values[4]);
+      for (int i = 0; i < 8; i++) apb_read_check(ADDR_DESC + 4 * i, 1, values[5 + i]);
+    endtask
+
+    // writes to REVISION at each byte address, which must change no other
+    // register, the counters included, since the register model does not
+    // follow those
+    task revision_writes(string where);
+      string names[13];
+      bit [31:0] first[13];
+      bit [31:0] last[13];
+      bit [31:0] values[$];
+      bit [31:0] value;
+      names = '{"ID", "STATUS", "KCYCLES", "CONVMAX", "SCRATCH", "DESC0", "DESC1", "DESC2", "DESC3", "DESC4", "DESC5", "DESC6", "DESC7"};
+      values = '{32'hffff_ffff, 32'h0000_0000, ~REVISION_VALUE, 32'h0000_0201, 32'h0000_0102, 32'($urandom), 32'($urandom)};
+      register_snapshot(first);
+      foreach (values[i]) begin
+        apb_write_check(ADDR_REVISION + i % 4, values[i]);
+        apb_read_check(ADDR_REVISION + (i + 1) % 4, 1, value);
+      end
+      register_snapshot(last);
+      foreach (first[i])
+        if (last[i] != first[i])
+          fail($sformatf("%s: writes to REVISION changed %s from %h to %h", where, names[i], first[i], last[i]));
+    endtask
+
     task test_apb();
       bit [31:0] value;
       bit [31:0] kcycles;
+      bit [31:0] convmax;
       int unmapped[$];
       streams_fast();
 
@@ -1107,10 +1148,13 @@
       // writes to read-only registers change nothing
       apb_write_check(ADDR_ID, 32'h0);
       apb_write_check(ADDR_KCYCLES, 32'hffff_ffff);
+      apb_write_check(ADDR_REVISION, 32'hffff_ffff);
+      apb_write_check(ADDR_REVISION, 32'h0);
       check_all_registers("after writes to read-only registers");
+      revision_writes("REVISION written beside random descriptors");
 
       // unmapped offsets: no effect, 0 and apb_slverr
-      unmapped = '{'h014, 'h018, 'h01c, 'h020, 'h03c, 'h060, 'h064, 'h07c, 'h080, 'h100, 'h140, 'h400, 'h440, 'h800, 'hffc, 'hfff};
+      unmapped = '{'h018, 'h01c, 'h020, 'h03c, 'h060, 'h064, 'h07c, 'h080, 'h100, 'h140, 'h400, 'h440, 'h800, 'hffc, 'hfff};
       for (int i = 0; i < 6; i++) begin
         int address;
         do address = $urandom_range(4095); while (regs.mapped(address));
@@ -1155,6 +1199,13 @@
       wait_idle("CONV3X3 after the clear");
       apb_read_check(ADDR_CONVMAX, 1, value);
 
+      // REVISION writes with BADOP and CONVMAX set
+      status_snapshot(value);
+      apb_read_check(ADDR_CONVMAX, 1, convmax);
+      if (!value[STATUS_BADOP] || convmax == 0)
+        fail($sformatf("STATUS %h, CONVMAX %0d: BADOP or CONVMAX is clear, so the REVISION writes after the counters check less", value, convmax));
+      revision_writes("REVISION written with BADOP set and CONVMAX not 0");
+
       // every busy bit on its own
       res_hold = 1;
       drain(column_region(0), 20, "DRAIN held for the status bits");
@@ -1414,7 +1465,7 @@
       wait_pending(3, -1, "op acceptance");
       wait_cycles(20 + iteration * 80 + $urandom_range(60));
       rst_n_with_first_op(rst_n_minimum());
-      apb_first_after_reset(0, ADDR_ID, 0, where);
+      apb_first_after_reset(0, iteration == 1 ? ADDR_REVISION : ADDR_ID, 0, where);
       check_first_op(where);
       wait_idle(where);
       if (iteration == 2) begin
@@ -1472,10 +1523,10 @@
       bit aborted;
       int cycles;
       real start;
-      int addresses[5];
-      bit writes[5];
-      addresses = '{ADDR_SCRATCH, ADDR_ID, ADDR_DESC + 8, ADDR_STATUS, ADDR_DESC};
-      writes = '{1, 0, 1, 0, 0};
+      int addresses[7];
+      bit writes[7];
+      addresses = '{ADDR_SCRATCH, ADDR_ID, ADDR_DESC + 8, ADDR_STATUS, ADDR_DESC, ADDR_REVISION, ADDR_REVISION};
+      writes = '{1, 0, 1, 0, 0, 0, 1};
       apb_write_check(ADDR_SCRATCH, 32'h5a5a_0001);
       assert_rst_n();
       start = $realtime;
