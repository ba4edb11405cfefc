--- a/rtl/vpa_apb_bridge.sv
+++ b/rtl/vpa_apb_bridge.sv
@@ -80,16 +80,13 @@
     .gclk(request_clk)
   );
 
-  always_ff @(posedge request_clk or negedge bridge_rst_n) begin
-    if (!bridge_rst_n) begin
-      write <= 1'b0;
-      addr <= '0;
-      wdata <= '0;
-    end else begin
-      write <= apb_write;
-      addr <= apb_addr[11:2];
-      wdata <= apb_wdata;
-    end
+  // The fields have no reset. The compute domain samples them without a
+  // synchronizer while it performs the access, which can be after presetn
+  // falls, so they change only when the next access starts.
+  always_ff @(posedge request_clk) begin
+    write <= apb_write;
+    addr <= apb_addr[11:2];
+    wdata <= apb_wdata;
   end
 
   // control
