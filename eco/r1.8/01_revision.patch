--- a/rtl/vpa_config.sv
+++ b/rtl/vpa_config.sv
@@ -35,7 +35,7 @@
   localparam logic [31:0] ID_VALUE = {28'h5650410, 4'(PE_ROWS)};
 
   // major and minor revision
-  localparam logic [15:0] REVISION = 16'h0107;
+  localparam logic [15:0] REVISION = 16'h0108;
 
   logic req_sync;
   logic perform;
