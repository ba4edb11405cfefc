--- a/rtl/vpa_mac.sv
+++ b/rtl/vpa_mac.sv
@@ -11,7 +11,9 @@
   input  logic [PIXEL_BITS-1:0] weight,
   input  logic [PIXEL_BITS-1:0] rf_b,
   input  logic acc_load,
-  input  logic accumulate,
+  input  logic add_acc,
+  input  logic add_sum,
+  input  logic sum_load,
   output logic [ACC_BITS-1:0] acc
 );
 
@@ -22,10 +24,12 @@
   logic signed [PRODUCT_BITS-1:0] product_next;
   logic [PRODUCT_BITS-1:0] product;
   logic [ACC_BITS-1:0] product_wide;
-  logic [ACC_BITS-1:0] acc_sum;
+  logic [ACC_BITS-1:0] cnn_sum;
+  logic [ACC_BITS-1:0] addend;
   logic [ACC_BITS-1:0] acc_next;
   logic product_clk;
   logic acc_clk;
+  logic sum_clk;
 
   // operand select
   assign left = msrc == MSRC_A_WEIGHT ? act : x;
@@ -59,8 +63,8 @@
 
   // accumulator, wraps at 40 bits
   assign product_wide = {{(ACC_BITS-PRODUCT_BITS){product[PRODUCT_BITS-1]}}, product};
-  assign acc_sum = acc + product_wide;
-  assign acc_next = accumulate ? acc_sum : product_wide;
+  assign addend = ({ACC_BITS{add_acc}} & acc) | ({ACC_BITS{add_sum}} & cnn_sum);
+  assign acc_next = addend + product_wide;
 
   vpa_clock_gate u_acc_gate (
     .clk(clk),
@@ -77,4 +81,21 @@
     end
   end
 
+  // CNN sum, which CNN alone loads and adds to, so that KEEP starts from it
+  // whatever kernels ran since
+  vpa_clock_gate u_sum_gate (
+    .clk(clk),
+    .enable(sum_load),
+    .scan_en(scan_en),
+    .gclk(sum_clk)
+  );
+
+  always_ff @(posedge sum_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cnn_sum <= '0;
+    end else begin
+      cnn_sum <= acc_next;
+    end
+  end
+
 endmodule
--- a/rtl/vpa_pe.sv
+++ b/rtl/vpa_pe.sv
@@ -24,7 +24,9 @@
   input  logic [2:0] rb,
   input  logic [PIXEL_BITS-1:0] weight,
   input  logic acc_load,
-  input  logic accumulate,
+  input  logic add_acc,
+  input  logic add_sum,
+  input  logic sum_load,
   input  logic result_load,
   input  logic [5:0] result_shift,
   output logic [PIXEL_BITS-1:0] x,
@@ -140,7 +142,9 @@
     .weight(weight),
     .rf_b(rf_b),
     .acc_load(acc_load),
-    .accumulate(accumulate),
+    .add_acc(add_acc),
+    .add_sum(add_sum),
+    .sum_load(sum_load),
     .acc(acc)
   );
 
--- a/rtl/vpa_tile.sv
+++ b/rtl/vpa_tile.sv
@@ -212,6 +212,7 @@
   logic [1:0] product_msrc;
   logic [2:0] product_rb;
   logic product_accumulate;
+  logic product_cnn;
   logic product_clk;
 
   vpa_clock_gate u_product_gate (
@@ -227,16 +228,22 @@
       product_msrc <= '0;
       product_rb <= '0;
       product_accumulate <= 1'b0;
+      product_cnn <= 1'b0;
     end else begin
       weight <= weight_in;
       product_msrc <= op.msrc;
       product_rb <= op.rb;
       product_accumulate <= op.mac != MAC_START;
+      product_cnn <= op.msrc == MSRC_A_WEIGHT;
     end
   end
 
-  // accumulate stage control
-  logic acc_accumulate;
+  // accumulate stage controls
+  // CNN alone uses the activation operand. Its MACs add to the CNN sum and
+  // load it, and every other kernel's add to the accumulator.
+  logic acc_add_acc;
+  logic acc_add_sum;
+  logic acc_cnn;
   logic acc_clk;
 
   vpa_clock_gate u_acc_gate (
@@ -248,9 +255,13 @@
 
   always_ff @(posedge acc_clk or negedge rst_n) begin
     if (!rst_n) begin
-      acc_accumulate <= 1'b0;
+      acc_add_acc <= 1'b0;
+      acc_add_sum <= 1'b0;
+      acc_cnn <= 1'b0;
     end else begin
-      acc_accumulate <= product_accumulate;
+      acc_add_acc <= product_accumulate && !product_cnn;
+      acc_add_sum <= product_accumulate && product_cnn;
+      acc_cnn <= product_cnn;
     end
   end
 
@@ -260,16 +271,22 @@
   // controls.
   logic [PE_ROWS-1:0][1:0] row_msrc;
   logic [PE_ROWS-1:0][2:0] row_rb;
-  logic [PE_ROWS-1:0] row_accumulate;
+  logic [PE_ROWS-1:0] row_add_acc;
+  logic [PE_ROWS-1:0] row_add_sum;
+  logic [PE_ROWS-1:0] row_cnn;
 
   assign row_msrc[0] = product_msrc;
   assign row_rb[0] = product_rb;
-  assign row_accumulate[0] = acc_accumulate;
+  assign row_add_acc[0] = acc_add_acc;
+  assign row_add_sum[0] = acc_add_sum;
+  assign row_cnn[0] = acc_cnn;
 
   for (genvar row = 1; row < PE_ROWS; row++) begin : g_product
     (* keep *) logic [1:0] msrc;
     (* keep *) logic [2:0] rb;
-    (* keep *) logic accumulate;
+    (* keep *) logic add_acc;
+    (* keep *) logic add_sum;
+    (* keep *) logic cnn;
 
     always_ff @(posedge product_clk or negedge rst_n) begin
       if (!rst_n) begin
@@ -283,15 +300,21 @@
 
     always_ff @(posedge acc_clk or negedge rst_n) begin
       if (!rst_n) begin
-        accumulate <= 1'b0;
+        add_acc <= 1'b0;
+        add_sum <= 1'b0;
+        cnn <= 1'b0;
       end else begin
-        accumulate <= product_accumulate;
+        add_acc <= product_accumulate && !product_cnn;
+        add_sum <= product_accumulate && product_cnn;
+        cnn <= product_cnn;
       end
     end
 
     assign row_msrc[row] = msrc;
     assign row_rb[row] = rb;
-    assign row_accumulate[row] = accumulate;
+    assign row_add_acc[row] = add_acc;
+    assign row_add_sum[row] = add_sum;
+    assign row_cnn[row] = cnn;
   end
 
   // write-back shift, delayed to the result stage
@@ -397,7 +420,9 @@
       .rb(row_rb[row]),
       .weight(weight),
       .acc_load(acc_load),
-      .accumulate(row_accumulate[row]),
+      .add_acc(row_add_acc[row]),
+      .add_sum(row_add_sum[row]),
+      .sum_load(acc_load && row_cnn[row]),
       .result_load(result_load),
       .result_shift(result_shift),
       .x(x_lane[row]),
@@ -432,8 +457,8 @@
       held_load |=> row_read_a[row] == {op.ra == 3'd7, op.ra == 3'd6, op.ra == 3'd5, op.ra == 3'd4, op.ra == 3'd3, op.ra == 3'd2, op.ra == 3'd1});
     product_copies : assert property (@(posedge clk) disable iff (!rst_n)
       mac_issue |=> row_msrc[row] == product_msrc && row_rb[row] == product_rb);
-    accumulate_copy : assert property (@(posedge clk) disable iff (!rst_n)
-      product_load |=> row_accumulate[row] == acc_accumulate);
+    accumulate_copies : assert property (@(posedge clk) disable iff (!rst_n)
+      product_load |=> row_add_acc[row] == acc_add_acc && row_add_sum[row] == acc_add_sum && row_cnn[row] == acc_cnn);
   end
 
   valid_clock_busy : assert property (@(posedge clk) disable iff (!rst_n)
