--- a/rtl/vpa_sequencer.sv
+++ b/rtl/vpa_sequencer.sv
@@ -309,7 +309,9 @@
     .q({plain_finish, bad_op})
   );
 
-  assign kernel_busy = |context_valid;
+  // a kernel that ends in this cycle is already counted as done, so only a
+  // second running kernel keeps KBUSY
+  assign kernel_busy = kernel_end ? &context_valid : |context_valid;
   assign load_busy = load_active;
   assign drain_busy = drain_active | drain_pending;
   assign queued = in_valid | head_valid;
