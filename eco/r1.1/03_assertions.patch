diff --git a/rtl/vpa_regfile.sv b/rtl/vpa_regfile.sv
index 4da8503..6979fbd 100644
--- a/rtl/vpa_regfile.sv
+++ b/rtl/vpa_regfile.sv
@@ -39,4 +39,12 @@ module vpa_regfile
   assign read_data_a = entries[read_addr_a];
   assign read_data_b = entries[read_addr_b];
 
+  // an entry changes only at the rising edge that ends a cycle writing it
+  /* verilator lint_off SYNCASYNCNET */
+  for (genvar index = 0; index < RF_ENTRIES; index++) begin : g_entry_check
+    entry_held : assert property (@(posedge clk) disable iff (!rst_n)
+      !(write[index] || scan_en) |=> $stable(entries[index]));
+  end
+  /* verilator lint_on SYNCASYNCNET */
+
 endmodule
diff --git a/rtl/vpa_sync.sv b/rtl/vpa_sync.sv
index d649143..35f26b8 100644
--- a/rtl/vpa_sync.sv
+++ b/rtl/vpa_sync.sv
@@ -22,4 +22,10 @@ module vpa_sync #(
 
   assign q = stage2;
 
+  // checked at the falling edge, because a reset that is low from time zero
+  // clears the stages only at the first rising edge
+  /* verilator lint_off SYNCASYNCNET */
+  cleared_in_reset : assert property (@(negedge clk) !rst_n |-> stage1 == '0 && stage2 == '0);
+  /* verilator lint_on SYNCASYNCNET */
+
 endmodule
diff --git a/rtl/vpa_tile.sv b/rtl/vpa_tile.sv
index e6f7df1..b3e6fc6 100644
--- a/rtl/vpa_tile.sv
+++ b/rtl/vpa_tile.sv
@@ -295,4 +295,18 @@ module vpa_tile
   assign e_act_out = act_lane;
   assign n_wdata = result_lane;
 
+  // bank loads
+  /* verilator lint_off SYNCASYNCNET */
+  for (genvar index = 0; index < RF_ENTRIES; index++) begin : g_rf_write_check
+    rf_write_named : assert property (@(posedge clk) disable iff (!rst_n)
+      rf_write[index] |-> op.valid && op.rf_we && op.rf_wa == 3'(index));
+  end
+
+  product_for_mac : assert property (@(posedge clk) disable iff (!rst_n)
+    mac_issue |-> op.valid && op.mac != MAC_NONE);
+
+  valid_clock_busy : assert property (@(posedge clk) disable iff (!rst_n)
+    valid_busy |-> incoming.valid || {op_valid, x_loaded, product_load, product_wb, acc_load, acc_wb, result_load, wvalid} != '0);
+  /* verilator lint_on SYNCASYNCNET */
+
 endmodule
