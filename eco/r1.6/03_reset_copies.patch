--- a/rtl/vpa_compute_reset.sv
+++ b/rtl/vpa_compute_reset.sv
@@ -1,14 +1,29 @@
-module vpa_compute_reset (
+module vpa_compute_reset #(
+  parameter int BANKS = 8,
+  parameter int TILES = 6
+) (
   input  logic clk,
   input  logic rst_n,
   input  logic test_mode,
   output logic mem_rst_n,
-  output logic logic_rst_n
+  output logic logic_rst_n,
+  output logic kernel_rst_n,
+  output logic halo_rst_n,
+  output logic feed_rst_n,
+  output logic result_rst_n,
+  output logic [BANKS-1:0] bank_rst_n,
+  output logic [TILES-1:0] tile_rst_n
 );
 
   logic rst_n_sync;
   logic mem_stage;
   logic logic_stage;
+  logic kernel_stage;
+  logic halo_stage;
+  logic feed_stage;
+  logic result_stage;
+  logic [BANKS-1:0] bank_stage;
+  logic [TILES-1:0] tile_stage;
 
   // rst_n enters as data, so assertion and release both land on clk edges
   vpa_sync u_sync (
@@ -19,13 +34,34 @@
   );
 
   // sram pin registers first, the rest one cycle later
+  // The last stage is copied by region and by tile, so that no single
+  // register drives every reset pin of the domain across the die. Every copy
+  // loads from mem_stage and so releases in the same cycle.
   always_ff @(posedge clk) begin
     mem_stage <= rst_n_sync;
     logic_stage <= mem_stage;
+    kernel_stage <= mem_stage;
+    halo_stage <= mem_stage;
+    feed_stage <= mem_stage;
+    result_stage <= mem_stage;
+    bank_stage <= {BANKS{mem_stage}};
+    tile_stage <= {TILES{mem_stage}};
   end
 
   // scan shift must not reset the domain
   assign mem_rst_n = mem_stage | test_mode;
   assign logic_rst_n = logic_stage | test_mode;
+  assign kernel_rst_n = kernel_stage | test_mode;
+  assign halo_rst_n = halo_stage | test_mode;
+  assign feed_rst_n = feed_stage | test_mode;
+  assign result_rst_n = result_stage | test_mode;
+  assign bank_rst_n = bank_stage | {BANKS{test_mode}};
+  assign tile_rst_n = tile_stage | {TILES{test_mode}};
+
+  // every copy holds the value of logic_stage from the second edge on
+  /* verilator lint_off SYNCASYNCNET */
+  copies_agree : assert property (@(posedge clk) 1'b1 |=>
+    {kernel_stage, halo_stage, feed_stage, result_stage, bank_stage, tile_stage} === {(4 + BANKS + TILES){logic_stage}});
+  /* verilator lint_on SYNCASYNCNET */
 
 endmodule
--- a/rtl/vpa_top.sv
+++ b/rtl/vpa_top.sv
@@ -38,12 +38,31 @@
   logic logic_rst_n;
   /* verilator lint_on SYNCASYNCNET */
 
-  vpa_compute_reset u_reset (
+  logic kernel_rst_n;
+  logic halo_rst_n;
+  logic feed_rst_n;
+  logic result_rst_n;
+  logic [7:0] bank_rst_n;
+  logic [COLUMNS-1:0] tile_rst_n;
+
+  // the compute reset with its last stage copied by region and by tile: the
+  // control units, the kernel pipe, the halo feeder, the weight feed, the
+  // result output, each bank (the weight banks last) and each tile
+  vpa_compute_reset #(
+    .BANKS(8),
+    .TILES(COLUMNS)
+  ) u_reset (
     .clk(clk),
     .rst_n(rst_n),
     .test_mode(test_mode),
     .mem_rst_n(mem_rst_n),
-    .logic_rst_n(logic_rst_n)
+    .logic_rst_n(logic_rst_n),
+    .kernel_rst_n(kernel_rst_n),
+    .halo_rst_n(halo_rst_n),
+    .feed_rst_n(feed_rst_n),
+    .result_rst_n(result_rst_n),
+    .bank_rst_n(bank_rst_n),
+    .tile_rst_n(tile_rst_n)
   );
 
   // APB and configuration registers
@@ -339,7 +358,7 @@
 
   vpa_kernel_pipe u_kernel_pipe (
     .clk(clk),
-    .rst_n(logic_rst_n),
+    .rst_n(kernel_rst_n),
     .scan_en(scan_en),
     .issue_uop(issue_uop),
     .issue_step(issue_step),
@@ -462,7 +481,7 @@
 
   vpa_result_output u_result_output (
     .clk(clk),
-    .rst_n(logic_rst_n),
+    .rst_n(result_rst_n),
     .scan_en(scan_en),
     .claim(drain_claim),
     .push(drain_push),
@@ -485,7 +504,7 @@
     .COLUMN(1'b1)
   ) u_bank_0 (
     .clk(clk),
-    .rst_n(logic_rst_n),
+    .rst_n(bank_rst_n[0]),
     .mem_rst_n(mem_rst_n),
     .scan_en(scan_en),
     .kernel_read(kernel_read[0]),
@@ -505,7 +524,7 @@
     .COLUMN(1'b1)
   ) u_bank_1 (
     .clk(clk),
-    .rst_n(logic_rst_n),
+    .rst_n(bank_rst_n[1]),
     .mem_rst_n(mem_rst_n),
     .scan_en(scan_en),
     .kernel_read(kernel_read[1]),
@@ -525,7 +544,7 @@
     .COLUMN(1'b1)
   ) u_bank_2 (
     .clk(clk),
-    .rst_n(logic_rst_n),
+    .rst_n(bank_rst_n[2]),
     .mem_rst_n(mem_rst_n),
     .scan_en(scan_en),
     .kernel_read(kernel_read[2]),
@@ -545,7 +564,7 @@
     .COLUMN(1'b1)
   ) u_bank_3 (
     .clk(clk),
-    .rst_n(logic_rst_n),
+    .rst_n(bank_rst_n[3]),
     .mem_rst_n(mem_rst_n),
     .scan_en(scan_en),
     .kernel_read(kernel_read[3]),
@@ -565,7 +584,7 @@
     .COLUMN(1'b1)
   ) u_bank_4 (
     .clk(clk),
-    .rst_n(logic_rst_n),
+    .rst_n(bank_rst_n[4]),
     .mem_rst_n(mem_rst_n),
     .scan_en(scan_en),
     .kernel_read(kernel_read[4]),
@@ -585,7 +604,7 @@
     .COLUMN(1'b1)
   ) u_bank_5 (
     .clk(clk),
-    .rst_n(logic_rst_n),
+    .rst_n(bank_rst_n[5]),
     .mem_rst_n(mem_rst_n),
     .scan_en(scan_en),
     .kernel_read(kernel_read[5]),
@@ -605,7 +624,7 @@
     .COLUMN(1'b0)
   ) u_weight_0 (
     .clk(clk),
-    .rst_n(logic_rst_n),
+    .rst_n(bank_rst_n[6]),
     .mem_rst_n(mem_rst_n),
     .scan_en(scan_en),
     .kernel_read(kernel_read[6]),
@@ -625,7 +644,7 @@
     .COLUMN(1'b0)
   ) u_weight_1 (
     .clk(clk),
-    .rst_n(logic_rst_n),
+    .rst_n(bank_rst_n[7]),
     .mem_rst_n(mem_rst_n),
     .scan_en(scan_en),
     .kernel_read(kernel_read[7]),
@@ -651,7 +670,7 @@
 
   vpa_halo_feeder u_halo_feeder (
     .clk(clk),
-    .rst_n(logic_rst_n),
+    .rst_n(halo_rst_n),
     .scan_en(scan_en),
     .band(band[COLUMNS-1:0]),
     .north_hold_load(north_hold_load),
@@ -676,7 +695,7 @@
 
   vpa_weight_feed u_weight_feed (
     .clk(clk),
-    .rst_n(logic_rst_n),
+    .rst_n(feed_rst_n),
     .scan_en(scan_en),
     .load(weight_load),
     .pair(weight_pair),
@@ -724,7 +743,7 @@
 
   vpa_tile u_tile_0 (
     .clk(clk),
-    .rst_n(logic_rst_n),
+    .rst_n(tile_rst_n[0]),
     .scan_en(scan_en),
     .scan_in(scan_in[5:4]),
     .scan_out(scan_out[5:4]),
@@ -746,7 +765,7 @@
 
   vpa_tile u_tile_1 (
     .clk(clk),
-    .rst_n(logic_rst_n),
+    .rst_n(tile_rst_n[1]),
     .scan_en(scan_en),
     .scan_in(scan_in[7:6]),
     .scan_out(scan_out[7:6]),
@@ -768,7 +787,7 @@
 
   vpa_tile u_tile_2 (
     .clk(clk),
-    .rst_n(logic_rst_n),
+    .rst_n(tile_rst_n[2]),
     .scan_en(scan_en),
     .scan_in(scan_in[9:8]),
     .scan_out(scan_out[9:8]),
@@ -790,7 +809,7 @@
 
   vpa_tile u_tile_3 (
     .clk(clk),
-    .rst_n(logic_rst_n),
+    .rst_n(tile_rst_n[3]),
     .scan_en(scan_en),
     .scan_in(scan_in[11:10]),
     .scan_out(scan_out[11:10]),
@@ -812,7 +831,7 @@
 
   vpa_tile u_tile_4 (
     .clk(clk),
-    .rst_n(logic_rst_n),
+    .rst_n(tile_rst_n[4]),
     .scan_en(scan_en),
     .scan_in(scan_in[13:12]),
     .scan_out(scan_out[13:12]),
@@ -834,7 +853,7 @@
 
   vpa_tile u_tile_5 (
     .clk(clk),
-    .rst_n(logic_rst_n),
+    .rst_n(tile_rst_n[5]),
     .scan_en(scan_en),
     .scan_in(scan_in[15:14]),
     .scan_out(scan_out[15:14]),
