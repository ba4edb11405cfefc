--- a/design.json
+++ b/design.json
@@ -24,6 +24,7 @@
     "rtl/vpa_pixel_input.sv",
     "rtl/vpa_register.sv",
     "rtl/vpa_reservation.sv",
+    "rtl/vpa_revision_bit.sv",
     "rtl/vpa_reset_sync.sv",
     "rtl/vpa_result_output.sv",
     "rtl/vpa_sequencer.sv",
--- a/designs/vpa_tile.json
+++ b/designs/vpa_tile.json
@@ -41,6 +41,7 @@
       "rtl/vpa_pixel_input.sv",
       "rtl/vpa_register.sv",
       "rtl/vpa_reservation.sv",
+      "rtl/vpa_revision_bit.sv",
       "rtl/vpa_reset_sync.sv",
       "rtl/vpa_result_output.sv",
       "rtl/vpa_sequencer.sv",
--- a/rtl/vpa_config.sv
+++ b/rtl/vpa_config.sv
@@ -29,10 +29,14 @@
   localparam logic [9:0] OFFSET_KCYCLES = 10'h002;
   localparam logic [9:0] OFFSET_CONVMAX = 10'h003;
   localparam logic [9:0] OFFSET_SCRATCH = 10'h004;
+  localparam logic [9:0] OFFSET_REVISION = 10'h005;
   localparam logic [6:0] OFFSET_DESC = 7'd2;
 
   localparam logic [31:0] ID_VALUE = {28'h5650410, 4'(PE_ROWS)};
 
+  // major and minor revision
+  localparam logic [15:0] REVISION = 16'h0101;
+
   logic req_sync;
   logic perform;
   logic write_access;
@@ -47,12 +51,24 @@
   assign perform = req_sync & !ack;
   assign write_access = perform & write;
 
+  // revision bits
+  logic [15:0] revision;
+
+  for (genvar i = 0; i < 16; i++) begin : g_revision
+    vpa_revision_bit #(
+      .VALUE(REVISION[i])
+    ) u_bit (
+      .value(revision[i])
+    );
+  end
+
   // decode
   logic hit_id;
   logic hit_status;
   logic hit_kcycles;
   logic hit_convmax;
   logic hit_scratch;
+  logic hit_revision;
   logic hit_desc;
   logic mapped;
 
@@ -61,8 +77,9 @@
   assign hit_kcycles = addr == OFFSET_KCYCLES;
   assign hit_convmax = addr == OFFSET_CONVMAX;
   assign hit_scratch = addr == OFFSET_SCRATCH;
+  assign hit_revision = addr == OFFSET_REVISION;
   assign hit_desc = addr[9:3] == OFFSET_DESC;
-  assign mapped = hit_id | hit_status | hit_kcycles | hit_convmax | hit_scratch | hit_desc;
+  assign mapped = hit_id | hit_status | hit_kcycles | hit_convmax | hit_scratch | hit_revision | hit_desc;
 
   // read data
   logic badop;
@@ -85,6 +102,7 @@
       OFFSET_KCYCLES: read_value = {16'd0, kcycles};
       OFFSET_CONVMAX: read_value = {16'd0, convmax};
       OFFSET_SCRATCH: read_value = scratch;
+      OFFSET_REVISION: read_value = {16'd0, revision};
       default: read_value = hit_desc ? descriptors[addr[2:0]] : '0;
     endcase
   end
--- a/rtl/vpa_revision_bit.sv
+++ b/rtl/vpa_revision_bit.sv
@@ -0,0 +1,24 @@
+module vpa_revision_bit #(
+  parameter logic VALUE = 1'b0
+) (
+  output logic value
+);
+
+  // Both tie cells are kept and placed, and the bit takes its value from one
+  // of them. A later revision moves the bit to the other cell in metal alone.
+  logic high;
+  logic low;
+
+  (* keep *)
+  sg13g2_tiehi u_high (
+    .L_HI(high)
+  );
+
+  (* keep *)
+  sg13g2_tielo u_low (
+    .L_LO(low)
+  );
+
+  assign value = VALUE ? high : low;
+
+endmodule
