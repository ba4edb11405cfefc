--- a/rtl/vpa_alu.sv
+++ b/rtl/vpa_alu.sv
@@ -16,8 +16,10 @@
   logic [PIXEL_BITS-1:0] reverse;
   logic [PIXEL_BITS-1:0] distance;
   logic less;
-  logic [2*PIXEL_BITS-2:0] widened;
-  logic [2*PIXEL_BITS-2:0] shifted_left;
+  logic subtract;
+  logic [PIXEL_BITS-1:0] shifted_left;
+  logic [PIXEL_BITS-2:0] sign_change;
+  logic [PIXEL_BITS-1:0] change_above;
   logic left_fits;
   logic signed [PIXEL_BITS-1:0] a_signed;
   logic [PIXEL_BITS-1:0] shifted_right;
@@ -26,9 +28,10 @@
   logic [PIXEL_BITS-1:0] distance_sat;
   logic [PIXEL_BITS-1:0] shifted_left_sat;
 
-  // 17-bit add and subtract
-  assign sum = {a[PIXEL_BITS-1], a} + {b[PIXEL_BITS-1], b};
-  assign difference = {a[PIXEL_BITS-1], a} - {b[PIXEL_BITS-1], b};
+  // 17-bit add and subtract on one adder
+  assign subtract = op != ALU_ADD;
+  assign sum = {a[PIXEL_BITS-1], a} + ({b[PIXEL_BITS-1], b} ^ {(PIXEL_BITS+1){subtract}}) + (PIXEL_BITS+1)'(subtract);
+  assign difference = sum;
   assign less = difference[PIXEL_BITS];
 
   // b - a runs beside a - b so that absdiff needs no negation after the subtract
@@ -48,10 +51,18 @@
   assign distance_sat = distance[PIXEL_BITS-1] ? MAXIMUM : distance;
 
   // shifts
-  assign widened = {{(PIXEL_BITS-1){a[PIXEL_BITS-1]}}, a};
-  assign shifted_left = widened << shift;
-  assign left_fits = &shifted_left[2*PIXEL_BITS-2:PIXEL_BITS-1] || ~|shifted_left[2*PIXEL_BITS-2:PIXEL_BITS-1];
-  assign shifted_left_sat = left_fits ? shifted_left[PIXEL_BITS-1:0] : (a[PIXEL_BITS-1] ? MINIMUM : MAXIMUM);
+  assign shifted_left = a << shift;
+
+  // a left shift fits where every bit that it moves through the sign equals the sign
+  assign sign_change = a[PIXEL_BITS-2:0] ^ {(PIXEL_BITS-1){a[PIXEL_BITS-1]}};
+  always_comb begin
+    change_above[PIXEL_BITS-1] = 1'b0;
+    for (int index = PIXEL_BITS-2; index >= 0; index--) begin
+      change_above[index] = change_above[index+1] | sign_change[index];
+    end
+  end
+  assign left_fits = !change_above[4'(PIXEL_BITS-1) - shift];
+  assign shifted_left_sat = left_fits ? shifted_left : (a[PIXEL_BITS-1] ? MINIMUM : MAXIMUM);
   assign a_signed = a;
   assign shifted_right = a_signed >>> shift;
 
--- a/rtl/vpa_writeback.sv
+++ b/rtl/vpa_writeback.sv
@@ -18,6 +18,8 @@
   logic [PIXEL_BITS-1:0] truncated;
   logic round;
   logic fits;
+  logic [ACC_BITS-PIXEL_BITS-1:0] sign_change;
+  logic [31:0] change_above;
   logic [PIXEL_BITS-1:0] result_next;
   logic result_clk;
 
@@ -26,7 +28,14 @@
   assign shifted = extended >>> shift;
   assign truncated = shifted[PIXEL_BITS:1];
   assign round = shifted[0];
-  assign fits = &shifted[ACC_BITS:PIXEL_BITS] || ~|shifted[ACC_BITS:PIXEL_BITS];
+
+  // the result fits where every bit of extended from shift + 16 up equals the sign
+  assign sign_change = extended[ACC_BITS-1:PIXEL_BITS] ^ {(ACC_BITS-PIXEL_BITS){extended[ACC_BITS]}};
+  assign change_above[31:ACC_BITS-PIXEL_BITS] = '0;
+  for (genvar index = 0; index < ACC_BITS-PIXEL_BITS; index++) begin : g_change_above
+    assign change_above[index] = |sign_change[ACC_BITS-PIXEL_BITS-1:index];
+  end
+  assign fits = shift[5] || !change_above[shift[4:0]];
 
   // round and saturate
   // the 41-bit sum is folded into a 16-bit increment, because the rounding carry
