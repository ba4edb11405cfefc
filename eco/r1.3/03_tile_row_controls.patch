--- a/rtl/vpa_pe.sv
+++ b/rtl/vpa_pe.sv
@@ -10,7 +10,7 @@
   input  logic act_load,
   input  logic [2:0] alu,
   input  logic [3:0] alu_shift,
-  input  logic [2:0] ra,
+  input  logic [RF_ENTRIES-1:1] read_a,
   input  logic [RF_ENTRIES-1:0] rf_write,
   input  logic rf_wsrc,
   input  logic [PIXEL_BITS-1:0] bank,
@@ -53,7 +53,7 @@
     .scan_en(scan_en),
     .write(rf_write),
     .write_data(rf_data),
-    .read_addr_a(ra),
+    .read_select_a(read_a),
     .read_addr_b(rb),
     .read_data_a(rf_a),
     .read_data_b(rf_b)
--- a/rtl/vpa_regfile.sv
+++ b/rtl/vpa_regfile.sv
@@ -6,7 +6,7 @@
   input  logic scan_en,
   input  logic [RF_ENTRIES-1:0] write,
   input  logic [PIXEL_BITS-1:0] write_data,
-  input  logic [2:0] read_addr_a,
+  input  logic [RF_ENTRIES-1:1] read_select_a,
   input  logic [2:0] read_addr_b,
   output logic [PIXEL_BITS-1:0] read_data_a,
   output logic [PIXEL_BITS-1:0] read_data_b
@@ -36,7 +36,13 @@
     assign entries[index] = value;
   end
 
-  assign read_data_a = entries[read_addr_a];
+  // port A reads entry 0 when no select bit is set
+  always_comb begin
+    read_data_a = |read_select_a ? '0 : entries[0];
+    for (int index = 1; index < RF_ENTRIES; index++) begin
+      read_data_a = read_data_a | (read_select_a[index] ? entries[index] : '0);
+    end
+  end
   assign read_data_b = entries[read_addr_b];
 
   // an entry changes only at the rising edge that ends a cycle writing it
--- a/rtl/vpa_tile.sv
+++ b/rtl/vpa_tile.sv
@@ -68,6 +68,49 @@
   assign op = {op_fields, op_valid};
   assign e_op_out = op;
 
+  // per-row execute controls
+  // Each row reads its own copy of the controls of its register file, ALU
+  // and X select, loaded with the op register, so that no control net spans
+  // the tile. Synthesis would join the equal registers, so they are kept.
+  // Read port A is selected by a decoded word with one bit for each of
+  // entries 1 to 7; entry 0 is read when no bit is set, which also holds in
+  // reset, where the op register reads entry 0.
+  logic [RF_ENTRIES-1:1] incoming_read_a;
+  logic [PE_ROWS-1:0][2:0] row_xsel;
+  logic [PE_ROWS-1:0][2:0] row_alu;
+  logic [PE_ROWS-1:0][3:0] row_alu_shift;
+  logic [PE_ROWS-1:0][RF_ENTRIES-1:1] row_read_a;
+
+  for (genvar index = 1; index < RF_ENTRIES; index++) begin : g_read_a
+    assign incoming_read_a[index] = incoming.ra == 3'(index);
+  end
+
+  for (genvar row = 0; row < PE_ROWS; row++) begin : g_execute
+    (* keep *) logic [2:0] xsel;
+    (* keep *) logic [2:0] alu;
+    (* keep *) logic [3:0] alu_shift;
+    (* keep *) logic [RF_ENTRIES-1:1] read_a;
+
+    always_ff @(posedge input_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        xsel <= '0;
+        alu <= '0;
+        alu_shift <= '0;
+        read_a <= '0;
+      end else begin
+        xsel <= incoming.xsel;
+        alu <= incoming.alu;
+        alu_shift <= incoming.shift[3:0];
+        read_a <= incoming_read_a;
+      end
+    end
+
+    assign row_xsel[row] = xsel;
+    assign row_alu[row] = alu;
+    assign row_alu_shift[row] = alu_shift;
+    assign row_read_a[row] = read_a;
+  end
+
   // execute decode
   logic x_load;
   logic act_load;
@@ -177,6 +220,46 @@
     end
   end
 
+  // per-row product and accumulate controls
+  // Row 0 reads the stage registers above and rows 1 to 3 read kept copies,
+  // loaded on the same gated clocks, for the same reason as the execute
+  // controls.
+  logic [PE_ROWS-1:0][1:0] row_msrc;
+  logic [PE_ROWS-1:0][2:0] row_rb;
+  logic [PE_ROWS-1:0] row_accumulate;
+
+  assign row_msrc[0] = product_msrc;
+  assign row_rb[0] = product_rb;
+  assign row_accumulate[0] = acc_accumulate;
+
+  for (genvar row = 1; row < PE_ROWS; row++) begin : g_product
+    (* keep *) logic [1:0] msrc;
+    (* keep *) logic [2:0] rb;
+    (* keep *) logic accumulate;
+
+    always_ff @(posedge product_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        msrc <= '0;
+        rb <= '0;
+      end else begin
+        msrc <= op.msrc;
+        rb <= op.rb;
+      end
+    end
+
+    always_ff @(posedge acc_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        accumulate <= 1'b0;
+      end else begin
+        accumulate <= product_accumulate;
+      end
+    end
+
+    assign row_msrc[row] = msrc;
+    assign row_rb[row] = rb;
+    assign row_accumulate[row] = accumulate;
+  end
+
   // write-back shift, delayed to the result stage
   logic [5:0] product_shift;
   logic [5:0] acc_shift;
@@ -260,13 +343,13 @@
       .clk(clk),
       .rst_n(rst_n),
       .scan_en(scan_en),
-      .xsel(op.xsel),
+      .xsel(row_xsel[row]),
       .x_load(x_load),
       .x_loaded(x_loaded),
       .act_load(act_load),
-      .alu(op.alu),
-      .alu_shift(op.shift[3:0]),
-      .ra(op.ra),
+      .alu(row_alu[row]),
+      .alu_shift(row_alu_shift[row]),
+      .read_a(row_read_a[row]),
       .rf_write(rf_write),
       .rf_wsrc(op.rf_wsrc),
       .bank(bank_lane[row]),
@@ -276,11 +359,11 @@
       .east(east_lane[row]),
       .act_in(act_in_lane[row]),
       .product_load(product_load),
-      .msrc(product_msrc),
-      .rb(product_rb),
+      .msrc(row_msrc[row]),
+      .rb(row_rb[row]),
       .weight(weight),
       .acc_load(acc_load),
-      .accumulate(acc_accumulate),
+      .accumulate(row_accumulate[row]),
       .result_load(result_load),
       .result_shift(result_shift),
       .x(x_lane[row]),
@@ -305,6 +388,18 @@
   product_for_mac : assert property (@(posedge clk) disable iff (!rst_n)
     mac_issue |-> op.valid && op.mac != MAC_NONE);
 
+  // every row's copies load what the registers that they stand for load
+  for (genvar row = 0; row < PE_ROWS; row++) begin : g_copy_check
+    execute_copies : assert property (@(posedge clk) disable iff (!rst_n)
+      incoming.valid |=> row_xsel[row] == op.xsel && row_alu[row] == op.alu && row_alu_shift[row] == op.shift[3:0]);
+    read_a_decoded : assert property (@(posedge clk) disable iff (!rst_n)
+      incoming.valid |=> row_read_a[row] == {op.ra == 3'd7, op.ra == 3'd6, op.ra == 3'd5, op.ra == 3'd4, op.ra == 3'd3, op.ra == 3'd2, op.ra == 3'd1});
+    product_copies : assert property (@(posedge clk) disable iff (!rst_n)
+      mac_issue |=> row_msrc[row] == product_msrc && row_rb[row] == product_rb);
+    accumulate_copy : assert property (@(posedge clk) disable iff (!rst_n)
+      product_load |=> row_accumulate[row] == acc_accumulate);
+  end
+
   valid_clock_busy : assert property (@(posedge clk) disable iff (!rst_n)
     valid_busy |-> incoming.valid || {op_valid, x_loaded, product_load, product_wb, acc_load, acc_wb, result_load, wvalid} != '0);
   /* verilator lint_on SYNCASYNCNET */
