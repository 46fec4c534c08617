--- a/tb/tower_bench_pkg.sv
+++ b/tb/tower_bench_pkg.sv
@@ -15,6 +15,8 @@
   localparam logic [15:0] ADDR_FRAMING_ERRORS = 16'h0018;
   localparam logic [15:0] ADDR_CONFIG_ERRORS  = 16'h001C;
   localparam logic [15:0] ADDR_WINDOW         = 16'h0020;
+  localparam logic [15:0] ADDR_REQUANT_SATURATIONS = 16'h0024;
+  localparam logic [15:0] ADDR_OUTPUT_SATURATIONS  = 16'h0028;
   localparam logic [15:0] ADDR_EXPERT_SCALE   = 16'h0040;
   localparam logic [15:0] ADDR_TASK_SCALE     = 16'h0060;
   localparam logic [15:0] ADDR_STAGE          = 16'h0080;
@@ -73,6 +75,8 @@
     bit bound;
     longint arrival;
     int id;
+    int requant_saturations;
+    int output_saturations;
   } pending_t;
 
   typedef struct packed {
@@ -120,6 +124,7 @@
     random_source data_random;
     random_source source_random;
     random_source sink_random;
+    random_source poll_random;
 
     // reset edges seen, so an access can tell whether a reset hit it
     longint core_reset_edges = 0;
@@ -141,6 +146,14 @@
     bit [31:0] framing_errors = 0;
     bit [31:0] config_errors = 0;
 
+    // Saturation counts of the samples whose last beat was taken since the
+    // last core reset, and the last values read.
+    bit [31:0] requant_finished = 0;
+    bit [31:0] output_finished = 0;
+    bit [31:0] requant_seen = 0;
+    bit [31:0] output_seen = 0;
+    int saturation_reads_judged = 0;
+
     // scoreboard
     pending_t pending [$];
     logic [3:0][255:0] expected_override [$];
@@ -199,6 +212,7 @@
       data_random = new(64'h2545_F491_4F6C_DD1D ^ {32'd0, value} * 64'd6364136223846793005);
       source_random = new(64'h9E37_79B9_7F4A_7C15 ^ {32'd0, value} * 64'd1442695040888963407);
       sink_random = new(64'hD1B5_4A32_D192_ED03 ^ {32'd0, value} * 64'd3202034522624059733);
+      poll_random = new(64'h94D0_49BB_1331_11EB ^ {32'd0, value} * 64'd2862933555777941757);
     endfunction
 
     // ERRORS AND END OF RUN
@@ -277,6 +291,8 @@
       logic [3:0][7:0][7:0] logits;
       logic [3:0][7:0][7:0] gates;
       logic [7:0][31:0][7:0] experts;
+      int requant_saturations;
+      int output_saturations;
       foreach (expert_loaded[i])
         if (!expert_loaded[i]) begin
           fail($sformatf("bench error: expert word %0d used before it was loaded", i));
@@ -288,13 +304,15 @@
           return;
         end
       tower_model::compute_sample(pending[index].features, expert_image, gate_image, scale_shadow,
-                                  beats, logits, gates, experts);
+                                  beats, logits, gates, experts, requant_saturations, output_saturations);
       if (expected_override.size() != 0) begin
         if (expected_override[0] !== beats)
           fail($sformatf("sample %0d: the vector file and the bench model disagree", pending[index].id));
         beats = expected_override.pop_front();
       end
       pending[index].expected = beats;
+      pending[index].requant_saturations = requant_saturations;
+      pending[index].output_saturations = output_saturations;
       pending[index].bound = 1'b1;
     endfunction
 
@@ -353,6 +371,10 @@
       samples_out = 0;
       framing_errors = 0;
       config_errors = 0;
+      requant_finished = 0;
+      output_finished = 0;
+      requant_seen = 0;
+      output_seen = 0;
     endfunction
 
     // SOURCE AND SINK
@@ -439,6 +461,8 @@
         next_beat = 0;
         samples_out++;
         samples_checked++;
+        requant_finished += pending[0].requant_saturations;
+        output_finished += pending[0].output_saturations;
         void'(pending.pop_front());
       end
     endfunction
@@ -758,7 +782,7 @@
     function bit address_mapped(logic [15:0] addr);
       logic [15:0] word;
       word = {addr[15:2], 2'b00};
-      return word <= ADDR_WINDOW
+      return word <= ADDR_OUTPUT_SATURATIONS
           || (word >= ADDR_EXPERT_SCALE && word < ADDR_TASK_SCALE + 16)
           || (word >= ADDR_STAGE && word < ADDR_STAGE + 32);
     endfunction
@@ -767,7 +791,8 @@
       logic [15:0] word;
       word = {addr[15:2], 2'b00};
       return word == ADDR_ID || word == ADDR_STATUS || word == ADDR_LANES
-          || (word >= ADDR_SAMPLES_IN && word <= ADDR_CONFIG_ERRORS);
+          || (word >= ADDR_SAMPLES_IN && word <= ADDR_CONFIG_ERRORS)
+          || word == ADDR_REQUANT_SATURATIONS || word == ADDR_OUTPUT_SATURATIONS;
     endfunction
 
     function bit address_config(logic [15:0] addr);
@@ -853,6 +878,8 @@
         ADDR_FRAMING_ERRORS: return framing_errors;
         ADDR_CONFIG_ERRORS:  return config_errors;
         ADDR_WINDOW:         return window_shadow;
+        ADDR_REQUANT_SATURATIONS: return requant_finished;
+        ADDR_OUTPUT_SATURATIONS:  return output_finished;
         default: ;
       endcase
       if (word >= ADDR_EXPERT_SCALE && word < ADDR_TASK_SCALE + 16)
@@ -959,6 +986,125 @@
       reg_check_shadow(ADDR_CONFIG_ERRORS);
     endtask
 
+    // SATURATION COUNTERS
+
+    // Counts of the finished samples and of every sample bound to a
+    // configuration. An unbound sample waits under HOLD and cannot have
+    // started.
+    function void saturations_started(output bit [31:0] requant, output bit [31:0] outputs);
+      requant = requant_finished;
+      outputs = output_finished;
+      foreach (pending[i])
+        if (pending[i].bound) begin
+          requant += pending[i].requant_saturations;
+          outputs += pending[i].output_saturations;
+        end
+    endfunction
+
+    function void judge_saturations(logic [31:0] requant, logic [31:0] outputs,
+                                    bit [31:0] requant_low, bit [31:0] requant_high,
+                                    bit [31:0] output_low, bit [31:0] output_high, string when);
+      if ($isunknown({requant, outputs})) begin
+        fail($sformatf("saturation counters read %h and %h %s", requant, outputs, when));
+        return;
+      end
+      if (requant < requant_seen || outputs < output_seen)
+        fail($sformatf("saturation counters fell from %0d and %0d to %0d and %0d %s, with no core reset",
+                       requant_seen, output_seen, requant, outputs, when));
+      if (requant < requant_low || requant > requant_high)
+        fail($sformatf("REQUANT_SATURATIONS reads %0d %s, expected %0d to %0d",
+                       requant, when, requant_low, requant_high));
+      if (outputs < output_low || outputs > output_high)
+        fail($sformatf("OUTPUT_SATURATIONS reads %0d %s, expected %0d to %0d",
+                       outputs, when, output_low, output_high));
+      requant_seen = requant;
+      output_seen = outputs;
+      saturation_reads_judged++;
+    endfunction
+
+    // A read while samples compute lies between the counts of the samples
+    // finished before it was sent and those of every sample that may have
+    // started by its answer. A core reset in between voids the read.
+    task check_saturations_live();
+      bit [31:0] requant_low;
+      bit [31:0] output_low;
+      bit [31:0] requant_high;
+      bit [31:0] output_high;
+      logic [31:0] requant;
+      logic [31:0] outputs;
+      bit requant_valid;
+      bit output_valid;
+      longint resets;
+      resets = core_reset_edges;
+      requant_low = requant_finished;
+      output_low = output_finished;
+      reg_read(ADDR_REQUANT_SATURATIONS, requant, requant_valid);
+      reg_read(ADDR_OUTPUT_SATURATIONS, outputs, output_valid);
+      if (core_reset_edges != resets || vif.rst_n !== 1'b1 || !requant_valid || !output_valid)
+        return;
+      saturations_started(requant_high, output_high);
+      judge_saturations(requant, outputs, requant_low, requant_high, output_low, output_high,
+                        "while samples compute");
+    endtask
+
+    // With STATUS.IDLE set and no sample waiting, both counters hold the
+    // complete counts of every sample since the last core reset.
+    task check_saturations();
+      logic [31:0] status;
+      logic [31:0] requant;
+      logic [31:0] outputs;
+      bit requant_valid;
+      bit output_valid;
+      bit [31:0] requant_expected;
+      bit [31:0] output_expected;
+      wait_idle();
+      read_status(status);
+      if (status[0] !== 1'b1 || status[12:8] !== 5'd0) begin
+        fail($sformatf("bench error: saturation counters judged with STATUS %h", status));
+        return;
+      end
+      foreach (pending[i])
+        if (!pending[i].bound) begin
+          fail($sformatf("bench error: sample %0d unbound with no sample waiting", pending[i].id));
+          return;
+        end
+      saturations_started(requant_expected, output_expected);
+      reg_read(ADDR_REQUANT_SATURATIONS, requant, requant_valid);
+      reg_read(ADDR_OUTPUT_SATURATIONS, outputs, output_valid);
+      if (!requant_valid || !output_valid) begin
+        fail("saturation counters not readable with the tower idle");
+        return;
+      end
+      judge_saturations(requant, outputs, requant_expected, requant_expected,
+                        output_expected, output_expected, "with the tower idle");
+    endtask
+
+    // Reads at random gaps from a process of its own, until stopped.
+    bit saturation_polling = 1'b0;
+    bit saturation_poll_running = 1'b0;
+
+    task poll_saturations(int gap_low, int gap_high);
+      while (saturation_polling) begin
+        check_saturations_live();
+        if (saturation_polling)
+          wait_cycles(poll_random.range(gap_low, gap_high));
+      end
+      saturation_poll_running = 1'b0;
+    endtask
+
+    task start_saturation_polling(int gap_low, int gap_high);
+      saturation_polling = 1'b1;
+      saturation_poll_running = 1'b1;
+      fork
+        poll_saturations(gap_low, gap_high);
+      join_none
+    endtask
+
+    task stop_saturation_polling();
+      saturation_polling = 1'b0;
+      wait (!saturation_poll_running);
+    endtask
+
     // CONFIGURATION
 
     task write_stage_word(word_t word);
@@ -1082,6 +1228,35 @@
       load_random_scales(extreme_percent);
     endtask
 
+    // Every expert weight is 127, and every gate weight too except those of
+    // expert 7, which are -128. With features from 1 to 127 at scale 1 and
+    // shift 0, all 288 requantizer values are out of range, each task has
+    // seven gates of 37, and every output byte sums to 128.49 and clips.
+    task configure_saturating();
+      word_t gate_word;
+      for (int b = 0; b < 32; b++)
+        gate_word[8 * b +: 8] = b >= 28 ? 8'h80 : 8'h7F;
+      for (int i = 0; i < EXPERT_WORDS; i++)
+        load_expert_word(i, {32{8'h7F}});
+      for (int i = 0; i < GATE_WORDS; i++)
+        load_gate_word(i, gate_word);
+      load_saturating_scales();
+    endtask
+
+    task load_saturating_scales();
+      logic [31:0] scales [12];
+      foreach (scales[i])
+        scales[i] = 32'h0000_0001;
+      load_scales(scales);
+    endtask
+
+    function logic [511:0] saturating_features();
+      logic [511:0] features;
+      for (int f = 0; f < FEATURES; f++)
+        features[8 * f +: 8] = 8'(data_random.range(1, 127));
+      return features;
+    endfunction
+
     task reload_some_words(int count);
       for (int i = 0; i < count; i++)
         if (data_random.range(0, 3) == 0)
@@ -1155,11 +1330,16 @@
         fail($sformatf("LANES reads %0d, the bench was built for %0d", value, lanes));
     endtask
 
-    // Every run ends here: no sample may be left inside.
+    // Every run ends here: no sample may be left inside, and the saturation
+    // counters hold the counts of every sample since the last core reset.
     task end_bench();
       wait_cycles(20);
       if (pending.size() != 0)
         fail($sformatf("%0d samples never came out", pending.size()));
+      else
+        check_saturations();
+      note($sformatf("saturations %0d requantizer values, %0d output bytes, %0d reads judged",
+                     requant_finished, output_finished, saturation_reads_judged));
       finish_run();
     endtask
 
