--- a/tb/lanes_tb.sv
+++ b/tb/lanes_tb.sv
@@ -84,7 +84,10 @@
   );
 
   // Samples stream back to back, and the first beats leave one start
-  // interval apart once the sample buffer holds the next sample.
+  // interval apart once the sample buffer holds the next sample. Then every
+  // expert weight is set to 127, so that below four lanes the idle lane of
+  // the last pass (output 32 at L = 3) is out of range too and must not be
+  // counted.
   tower_bench bench;
 
   initial begin
@@ -94,7 +97,7 @@
     bench = new(bus);
     bench.test_name = $sformatf("lanes%0d", LANES);
     bench.lanes = LANES;
-    bench.watchdog_cycles = 100000;
+    bench.watchdog_cycles = 150000;
     bench.start_bench();
     cycles = cycles_per_sample(bench.lanes);
     bench.configure_random(3, 10);
@@ -102,7 +105,9 @@
     bench.sink_ready_percent = 90;
     first_id = bench.sample_ids;
     bench.send_random_samples(6);
+    bench.start_saturation_polling(10, 200);
     bench.wait_drained(8 * cycles + 2000);
+    bench.stop_saturation_polling();
     for (int id = first_id + 2; id < first_id + 6; id++) begin
       interval = bench.first_valid_by_id[id] - bench.first_valid_by_id[id - 1];
       if (interval != cycles)
@@ -110,6 +115,16 @@
                              id - 1, id, interval, cycles, LANES));
     end
     bench.note($sformatf("FIGURE lanes_%0d_cycles_per_sample %0d", LANES, interval));
+
+    // saturating samples
+    bench.hold_and_drain();
+    bench.configure_saturating();
+    bench.set_hold(1'b0);
+    bench.start_saturation_polling(10, 200);
+    for (int k = 0; k < 3; k++)
+      bench.send_sample(bench.saturating_features());
+    bench.wait_drained(4 * cycles + 2000);
+    bench.stop_saturation_polling();
     bench.end_bench();
   end
 
