--- a/rtl/vpa_delay.sv
+++ b/rtl/vpa_delay.sv
@@ -1,6 +1,7 @@
 module vpa_delay #(
   parameter int WIDTH = 1,
-  parameter int DEPTH = 1
+  parameter int DEPTH = 1,
+  parameter int HELD_FROM = WIDTH
 ) (
   input  logic clk,
   input  logic rst_n,
@@ -38,16 +39,32 @@
     );
 
     vpa_register #(
-      .WIDTH(WIDTH)
+      .WIDTH(HELD_FROM)
     ) u_data (
       .clk(clk),
       .rst_n(rst_n),
       .scan_en(scan_en),
       .load(feed_valid),
-      .d(feed_data),
-      .q(stage_data)
+      .d(feed_data[HELD_FROM-1:0]),
+      .q(stage_data[HELD_FROM-1:0])
     );
 
+    // Bits that seldom change between words, such as the fields that a
+    // kernel keeps for all its steps, load only when they change, so that
+    // their clock stays still while the stage holds their value.
+    if (HELD_FROM < WIDTH) begin : g_held
+      vpa_register #(
+        .WIDTH(WIDTH - HELD_FROM)
+      ) u_held (
+        .clk(clk),
+        .rst_n(rst_n),
+        .scan_en(scan_en),
+        .load(feed_valid && feed_data[WIDTH-1:HELD_FROM] != stage_data[WIDTH-1:HELD_FROM]),
+        .d(feed_data[WIDTH-1:HELD_FROM]),
+        .q(stage_data[WIDTH-1:HELD_FROM])
+      );
+    end
+
     assign valid[stage] = stage_valid;
     assign data[stage] = stage_data;
   end
--- a/rtl/vpa_kernel_pipe.sv
+++ b/rtl/vpa_kernel_pipe.sv
@@ -52,6 +52,8 @@
   // stage s holds what was decided s cycles earlier, the op reaches tile 0 at stage 10,
   // and a request shown at stage s is on the SRAM pins at s + 1
   localparam int OP_STAGE = 10;
+  // the walk step, then xsel, asel and mac of the micro-operation
+  localparam int UOP_HELD_FROM = 4 + 6;
   localparam int HALO_STAGES = 15;
   localparam int WRITE_STAGES = 21;
 
@@ -62,9 +64,12 @@
   logic [4:0] step_tail_valid;
   logic [4:0][3:0] step_tail;
 
+  // The walk step, the X and A selects and the MAC field change from step to
+  // step, the other fields seldom within a kernel.
   vpa_delay #(
     .WIDTH(UOP_BITS + 3),
-    .DEPTH(OP_STAGE)
+    .DEPTH(OP_STAGE),
+    .HELD_FROM(UOP_HELD_FROM)
   ) u_uop (
     .clk(clk),
     .rst_n(rst_n),
--- a/rtl/vpa_weight_feed.sv
+++ b/rtl/vpa_weight_feed.sv
@@ -11,6 +11,8 @@
   output logic [COLUMNS-1:0][15:0] weight
 );
 
+  localparam int LOW_BITS = 4;
+
   // stage i holds the weights of columns i to 5, column i in the low lane, and hands on the rest
   for (genvar index = 0; index < COLUMNS; index++) begin : g_stage
     localparam int WIDTH = 16 * (COLUMNS - index);
@@ -28,15 +30,40 @@
       assign feed = g_stage[index-1].weights[WIDTH+15:16];
     end
 
+    // The low bits of each lane load with every weight, and the high bits
+    // only when they change, which for small coefficients is seldom.
+    localparam int LANES = COLUMNS - index;
+    logic [LANES-1:0][LOW_BITS-1:0] feed_low;
+    logic [LANES-1:0][15-LOW_BITS:0] feed_high;
+    logic [LANES-1:0][LOW_BITS-1:0] weights_low;
+    logic [LANES-1:0][15-LOW_BITS:0] weights_high;
+
+    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
+      assign feed_low[lane] = feed[16*lane +: LOW_BITS];
+      assign feed_high[lane] = feed[16*lane+LOW_BITS +: 16-LOW_BITS];
+      assign weights[16*lane +: 16] = {weights_high[lane], weights_low[lane]};
+    end
+
     vpa_register #(
-      .WIDTH(WIDTH)
+      .WIDTH(LANES * LOW_BITS)
     ) u_weights (
       .clk(clk),
       .rst_n(rst_n),
       .scan_en(scan_en),
       .load(feed_valid),
-      .d(feed),
-      .q(weights)
+      .d(feed_low),
+      .q(weights_low)
+    );
+
+    vpa_register #(
+      .WIDTH(LANES * (16 - LOW_BITS))
+    ) u_weights_high (
+      .clk(clk),
+      .rst_n(rst_n),
+      .scan_en(scan_en),
+      .load(feed_valid && feed_high != weights_high),
+      .d(feed_high),
+      .q(weights_high)
     );
 
     // the last stage feeds no other
--- a/rtl/vpa_tile.sv
+++ b/rtl/vpa_tile.sv
@@ -29,7 +29,9 @@
 
   uop_t incoming;
   uop_t op;
-  logic [UOP_BITS-1:1] op_fields;
+  logic [6:0] op_step;
+  logic [21:0] op_held;
+  logic [21:0] incoming_held;
   logic op_valid;
   logic [LANE_BITS-1:0] bank_word;
   logic [PIXEL_BITS-1:0] halo_north;
@@ -51,13 +53,13 @@
 
   always_ff @(posedge input_clk or negedge rst_n) begin
     if (!rst_n) begin
-      op_fields <= '0;
+      op_step <= '0;
       bank_word <= '0;
       halo_north <= '0;
       halo_south <= '0;
       weight_in <= '0;
     end else begin
-      op_fields <= incoming[UOP_BITS-1:1];
+      op_step <= {incoming.wb, incoming.mac, incoming.asel, incoming.xsel};
       bank_word <= n_rdata;
       halo_north <= n_halo_n;
       halo_south <= n_halo_s;
@@ -65,12 +67,38 @@
     end
   end
 
-  assign op = {op_fields, op_valid};
+  // The fields that a kernel seldom changes between its steps load only when
+  // they change, on a clock of their own, which stays still while the op
+  // register holds them.
+  logic held_clk;
+  logic held_load;
+
+  assign incoming_held = {incoming.shift, incoming.rf_wsrc, incoming.rf_wa, incoming.rf_we, incoming.rb, incoming.ra,
+                          incoming.alu, incoming.msrc};
+  assign held_load = incoming.valid && incoming_held != op_held;
+
+  vpa_clock_gate u_held_gate (
+    .clk(clk),
+    .enable(held_load),
+    .scan_en(scan_en),
+    .gclk(held_clk)
+  );
+
+  always_ff @(posedge held_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      op_held <= '0;
+    end else begin
+      op_held <= incoming_held;
+    end
+  end
+
+  // shift, wb, rf_wsrc to msrc, mac, asel and xsel, valid
+  assign op = {op_held[21:16], op_step[6], op_held[15:0], op_step[5:0], op_valid};
   assign e_op_out = op;
 
   // per-row execute controls
   // Each row reads its own copy of the controls of its register file, ALU
-  // and X select, loaded with the op register, so that no control net spans
+  // and X select, loaded with the op register's fields, so that no control net spans
   // the tile. Synthesis would join the equal registers, so they are kept.
   // Read port A is selected by a decoded word with one bit for each of
   // entries 1 to 7; entry 0 is read when no bit is set, which also holds in
@@ -94,11 +122,17 @@
     always_ff @(posedge input_clk or negedge rst_n) begin
       if (!rst_n) begin
         xsel <= '0;
+      end else begin
+        xsel <= incoming.xsel;
+      end
+    end
+
+    always_ff @(posedge held_clk or negedge rst_n) begin
+      if (!rst_n) begin
         alu <= '0;
         alu_shift <= '0;
         read_a <= '0;
       end else begin
-        xsel <= incoming.xsel;
         alu <= incoming.alu;
         alu_shift <= incoming.shift[3:0];
         read_a <= incoming_read_a;
@@ -391,9 +425,11 @@
   // every row's copies load what the registers that they stand for load
   for (genvar row = 0; row < PE_ROWS; row++) begin : g_copy_check
     execute_copies : assert property (@(posedge clk) disable iff (!rst_n)
-      incoming.valid |=> row_xsel[row] == op.xsel && row_alu[row] == op.alu && row_alu_shift[row] == op.shift[3:0]);
+      incoming.valid |=> row_xsel[row] == op.xsel);
+    held_copies : assert property (@(posedge clk) disable iff (!rst_n)
+      held_load |=> row_alu[row] == op.alu && row_alu_shift[row] == op.shift[3:0]);
     read_a_decoded : assert property (@(posedge clk) disable iff (!rst_n)
-      incoming.valid |=> row_read_a[row] == {op.ra == 3'd7, op.ra == 3'd6, op.ra == 3'd5, op.ra == 3'd4, op.ra == 3'd3, op.ra == 3'd2, op.ra == 3'd1});
+      held_load |=> row_read_a[row] == {op.ra == 3'd7, op.ra == 3'd6, op.ra == 3'd5, op.ra == 3'd4, op.ra == 3'd3, op.ra == 3'd2, op.ra == 3'd1});
     product_copies : assert property (@(posedge clk) disable iff (!rst_n)
       mac_issue |=> row_msrc[row] == product_msrc && row_rb[row] == product_rb);
     accumulate_copy : assert property (@(posedge clk) disable iff (!rst_n)
