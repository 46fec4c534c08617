--- a/tb/tower_tests_pkg.sv
+++ b/tb/tower_tests_pkg.sv
@@ -106,9 +106,14 @@
       fork
         poll_status_reads();
       join_none
+      start_saturation_polling(20, 200);
       wait_drained(30 * 576 + 2000);
       polling = 1'b0;
+      stop_saturation_polling();
       wait (reads_done == reads_queued);
+      if (saturation_reads_judged < 40)
+        fail($sformatf("bench error: %0d saturation counter reads judged while samples stream",
+                       saturation_reads_judged));
       if (first_valid_by_id.exists(first_id + 25))
         check_busy_stretch(arrival_by_id[first_id] + 8, first_valid_by_id[first_id + 25] - 16, 500);
       steady_first = first_id + 2;
@@ -141,11 +146,12 @@
     logic [255:0] file_logits [64];
     logic [255:0] file_gates [64];
     logic [255:0] file_experts [512];
+    logic [63:0] file_saturations [64];
 
     // A file that is missing or short leaves the fill pattern in place.
     localparam logic [255:0] UNREAD = {8{32'hDEAD_BEEF}};
 
-    function int unread_entries(int count);
+    function int unread_entries(int count, bit counted);
       int missing;
       missing = 0;
       foreach (file_expert_words[i])
@@ -163,11 +169,15 @@
           missing += file_outputs[4 * n + k] === UNREAD;
         for (int k = 0; k < 8; k++)
           missing += file_experts[8 * n + k] === UNREAD;
+        if (counted)
+          missing += file_saturations[n] === UNREAD[63:0];
       end
       return missing;
     endfunction
 
-    task run_vector_case(string name, bit first_case);
+    // A counted case carries the saturation counts of each sample. Its
+    // samples are sent one at a time and both counters are read after each.
+    task run_vector_case(string name, bit first_case, bit counted = 1'b0);
       string folder;
       int count;
       int missing;
@@ -175,6 +185,8 @@
       logic [3:0][7:0][7:0] logits;
       logic [3:0][7:0][7:0] gates;
       logic [7:0][31:0][7:0] experts;
+      int requant_saturations;
+      int output_saturations;
       logic [3:0][255:0] file_beats;
       folder = {"tests/cases/", name, "/"};
       file_count[0] = UNREAD[31:0];
@@ -194,6 +206,8 @@
         file_gates[i] = UNREAD;
       foreach (file_experts[i])
         file_experts[i] = UNREAD;
+      foreach (file_saturations[i])
+        file_saturations[i] = UNREAD[63:0];
       $readmemh({folder, "count.hex"}, file_count);
       $readmemh({folder, "expert_weights.hex"}, file_expert_words);
       $readmemh({folder, "gate_weights.hex"}, file_gate_words);
@@ -203,12 +217,14 @@
       $readmemh({folder, "logits.hex"}, file_logits);
       $readmemh({folder, "gates.hex"}, file_gates);
       $readmemh({folder, "experts.hex"}, file_experts);
+      if (counted)
+        $readmemh({folder, "saturations.hex"}, file_saturations);
       count = int'(file_count[0]);
       if ($isunknown(file_count[0]) || count < 1 || count > 64) begin
         fail($sformatf("%s: count.hex missing or holding %h", name, file_count[0]));
         return;
       end
-      missing = unread_entries(count);
+      missing = unread_entries(count, counted);
       if (missing != 0) begin
         fail($sformatf("%s: %0d entries missing from the vector files", name, missing));
         return;
@@ -217,7 +233,8 @@
       // The bench model must agree with every file before the tower is judged.
       for (int n = 0; n < count; n++) begin
         tower_model::compute_sample({file_samples[2 * n + 1], file_samples[2 * n]}, file_expert_words,
-                                    file_gate_words, file_scales, beats, logits, gates, experts);
+                                    file_gate_words, file_scales, beats, logits, gates, experts,
+                                    requant_saturations, output_saturations);
         for (int t = 0; t < TASKS; t++)
           file_beats[t] = file_outputs[4 * n + t];
         if (beats !== file_beats)
@@ -229,6 +246,9 @@
         for (int e = 0; e < EXPERTS; e++)
           if (experts[e] !== file_experts[8 * n + e])
             fail($sformatf("%s sample %0d: experts.hex differs for expert %0d", name, n, e));
+        if (counted && file_saturations[n] !== {32'(requant_saturations), 32'(output_saturations)})
+          fail($sformatf("%s sample %0d: saturations.hex holds %h, the bench model counts %0d and %0d",
+                         name, n, file_saturations[n], requant_saturations, output_saturations));
       end
 
       // load and run
@@ -245,6 +265,12 @@
           file_beats[t] = file_outputs[4 * n + t];
         expected_override.push_back(file_beats);
         send_sample({file_samples[2 * n + 1], file_samples[2 * n]});
+        if (counted) begin
+          wait_drained(2000);
+          check_saturations();
+          note($sformatf("%s sample %0d: %0d requantizer values and %0d output bytes out of range",
+                         name, n, file_saturations[n][63:32], file_saturations[n][31:0]));
+        end
       end
       wait_drained(count * 576 + 2000);
       note($sformatf("vectors %s: %0d samples compared", name, count));
@@ -267,6 +293,7 @@
       axi_jitter = 1'b1;
       configure_random(3, 25);
       set_hold(1'b0);
+      start_saturation_polling(50, 600);
       for (int round = 0; round < 4; round++) begin
         source_gap_percent = data_random.range(0, 80);
         sink_ready_percent = data_random.range(5, 95);
@@ -283,6 +310,7 @@
         reload_some_words(6);
         set_hold(1'b0);
       end
+      stop_saturation_polling();
       check_counters();
     endtask
 
@@ -398,6 +426,42 @@
       for (int i = 0; i < 8; i++)
         reg_check_shadow(ADDR_STAGE + 16'(4 * i));
       check_counters();
+      reg_check_shadow(ADDR_REQUANT_SATURATIONS);
+      reg_check_shadow(ADDR_OUTPUT_SATURATIONS);
+    endtask
+
+    // A core reset of one or two edges at each offset from the arrival of a
+    // saturating sample, so that the reset meets the flags, their copies and
+    // the counts in flight. The reset sets HOLD, so the first read after it
+    // must give 0 in both counters.
+    task saturation_reset_sweep(int first_offset, int last_offset);
+      logic [31:0] requant;
+      logic [31:0] outputs;
+      bit requant_valid;
+      bit output_valid;
+      int id;
+      for (int offset = first_offset; offset <= last_offset; offset++) begin
+        load_saturating_scales();
+        set_hold(1'b0);
+        id = sample_ids;
+        send_sample(saturating_features());
+        wait_beats_accepted(0, 200);
+        if (sample_ids == id) begin
+          fail("bench error: the saturating sample was not taken");
+          return;
+        end
+        while (cycle < arrival_by_id[id] + offset)
+          @(negedge vif.clk);
+        hold_core_reset(1 + offset % 2);
+        wait_cycles(8);
+        reg_read(ADDR_REQUANT_SATURATIONS, requant, requant_valid);
+        reg_read(ADDR_OUTPUT_SATURATIONS, outputs, output_valid);
+        if (!requant_valid || !output_valid)
+          fail("saturation counters not readable 8 cycles after a core reset");
+        else if (requant !== 32'd0 || outputs !== 32'd0)
+          fail($sformatf("saturation counters read %0d and %0d after a core reset %0d cycles into a sample",
+                         requant, outputs, offset));
+      end
     endtask
 
     task test_core_reset();
@@ -440,6 +504,8 @@
           reg_write_timed(ADDR_STAGE + 16'h4, 32'hCAFE_0002, 4'hF, 1'b0, 0, 8, 0);
           reg_write_timed(ADDR_STAGE + 16'h8, 32'hCAFE_0003, 4'hF, 1'b0, 8, 0, 0);
           reg_check(ADDR_SAMPLES_IN, 32'h0);
+          reg_check(ADDR_REQUANT_SATURATIONS, 32'h0);
+          reg_write(ADDR_OUTPUT_SATURATIONS, 32'h0);
         end
       join
       reg_read(ADDR_CONTROL, data, valid);
@@ -542,6 +608,24 @@
       set_hold(1'b0);
       wait_drained(4000);
       check_counters();
+
+      // Short resets on saturating samples, from before the first logit
+      // leaves the requantizers to past the first output byte of pass 0, and
+      // across the end of the sample. The last samples run to the end and
+      // are counted in full.
+      hold_and_drain();
+      configure_saturating();
+      saturation_reset_sweep(60, 160);
+      saturation_reset_sweep(570, 605);
+      check_after_core_reset(0);
+      load_saturating_scales();
+      set_hold(1'b0);
+      start_saturation_polling(5, 60);
+      for (int k = 0; k < 3; k++)
+        send_sample(saturating_features());
+      wait_drained(4 * 576 + 2000);
+      stop_saturation_polling();
+      check_counters();
     endtask
 
     // AXI RESET
@@ -726,7 +810,7 @@
       reg_check(16'h0002, TOWER_ID);
       reg_check(16'h0003, TOWER_ID);
       reg_check(16'h000F, 32'd4);
-      for (logic [15:0] addr = ADDR_ID; addr <= ADDR_CONFIG_ERRORS; addr += 4)
+      for (logic [15:0] addr = ADDR_ID; addr <= ADDR_OUTPUT_SATURATIONS; addr += 4)
         if (address_read_only(addr))
           reg_write(addr, 32'h0000_0000);
       reg_check(ADDR_ID, TOWER_ID);
@@ -734,7 +818,8 @@
       check_counters();
 
       // undecoded addresses
-      check_unmapped(16'h0024);
+      check_unmapped(16'h002C);
+      check_unmapped(16'h0030);
       check_unmapped(16'h0038);
       check_unmapped(16'h003C);
       check_unmapped(16'h0070);
@@ -928,6 +1013,31 @@
       check_counters();
     endtask
 
+    // SATURATION COUNTERS
+
+    task test_saturation();
+      watchdog_cycles = 150000;
+      start_bench();
+      check_saturations();
+      sink_ready_percent = 70;
+      run_vector_case("saturation", 1'b1, 1'b1);
+
+      // Both counters are read-only: writes are refused and change nothing.
+      reg_write(ADDR_REQUANT_SATURATIONS, 32'hFFFF_FFFF);
+      reg_write(ADDR_OUTPUT_SATURATIONS, 32'h0000_0000, 4'h3);
+      check_saturations();
+
+      // Random features on the same weights saturate most values. The
+      // counters are read while the samples stream back to back.
+      start_saturation_polling(5, 60);
+      send_random_samples(8);
+      wait_drained(12 * 576 + 2000);
+      stop_saturation_polling();
+      if (saturation_reads_judged < 40)
+        fail($sformatf("bench error: %0d saturation counter reads judged", saturation_reads_judged));
+      check_counters();
+    endtask
+
     // RUN SELECTION
 
     task run();
@@ -947,6 +1057,8 @@
         test_config();
       else if (test_name == "buffers")
         test_buffers();
+      else if (test_name == "saturation")
+        test_saturation();
       else
         fail($sformatf("unknown test %s", test_name));
       end_bench();
