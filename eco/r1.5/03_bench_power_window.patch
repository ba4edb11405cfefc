--- a/tb/vpa_tests_pkg.sv
+++ b/tb/vpa_tests_pkg.sv
@@ -465,6 +465,8 @@
         load(column_region(64 * row), 64, words, $sformatf("LOAD of strip %0d", row));
       end
       wait_idle("64-block strips set up");
+      // the power window: three strips convolved, drained and loaded in turn
+      $display("FIGURE window_from_ns %0.1f", $realtime);
       first_drain = model.drains;
       for (int s = 1; s <= 3; s++) begin
         int above;
@@ -486,6 +488,7 @@
         wait_drain(first_drain + s, edge_index);
         edges.push_back(edge_index);
       end
+      $display("FIGURE window_to_ns %0.1f", $realtime);
       wait_idle("64-block strips");
       rate64 = real'(edges[2] - edges[0]) / 128.0;
       $display("FIGURE strip64_cycles %0d", (edges[2] - edges[0]) / 2);
@@ -531,6 +534,12 @@
       kernel_rate(OP_EWISE, EW_SHL, 4, "EWISE shl");
       kernel_rate(OP_EWISE, EW_ASR, 4, "EWISE asr");
       kernel_cycles_alone();
+
+      // idle, with the clock running and no operation or stream transfer
+      wait_idle("idle window");
+      $display("FIGURE idle_from_ns %0.1f", $realtime);
+      wait_cycles(1000);
+      $display("FIGURE idle_to_ns %0.1f", $realtime);
     endtask
 
     // kernel rates
