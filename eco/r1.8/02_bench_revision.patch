--- a/tb/vpa_tb_pkg.sv
+++ b/tb/vpa_tb_pkg.sv
@@ -5,7 +5,7 @@
   import vpa_model_pkg::*;
 
   localparam bit [31:0] ID_VALUE = 32'h5650_4104;
-  localparam bit [31:0] REVISION_VALUE = 32'h0000_0107;
+  localparam bit [31:0] REVISION_VALUE = 32'h0000_0108;
 
   localparam int ADDR_ID = 'h000;
   localparam int ADDR_STATUS = 'h004;
