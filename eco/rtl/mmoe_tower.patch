--- a/rtl/mmoe_tower.sv
+++ b/rtl/mmoe_tower.sv
@@ -109,6 +109,9 @@
   logic         sample_complete;
   logic         sample_sent;
   logic         framing_error;
+  logic [7:0]   requant_clip;
+  logic         requant_pass;
+  logic [3:0]   output_clip;
   logic         hold;
   logic [127:0] expert_scale;
   logic [39:0]  expert_shift;
@@ -146,6 +149,9 @@
     .sample_complete (sample_complete),
     .sample_sent     (sample_sent),
     .framing_error   (framing_error),
+    .requant_clip    (requant_clip),
+    .requant_pass    (requant_pass),
+    .output_clip     (output_clip),
     .hold            (hold),
     .expert_scale    (expert_scale),
     .expert_shift    (expert_shift),
@@ -365,7 +371,8 @@
       .result_valid  (result_valid[e]),
       .result_gate   (result_gate[e]),
       .result_index  (result_index[e]),
-      .result_data   (result_data[8*e +: 8])
+      .result_data   (result_data[8*e +: 8]),
+      .result_clip   (requant_clip[e])
     );
   end
 
@@ -398,10 +405,15 @@
       .in_valid  (reduce_valid),
       .results   (result_data),
       .out_valid (reduced_valid[t]),
-      .out_data  (reduced_data[8*t +: 8])
+      .out_data  (reduced_data[8*t +: 8]),
+      .out_clip  (output_clip[t])
     );
   end
 
+  // Every gate logit reaches the softmax, and an expert output reaches the
+  // reducers when the task output passes it.
+  assign requant_pass = reduce_valid | result_valid[0] & result_gate[0];
+
   // TASK OUTPUT AND OUTPUT BUFFER
   logic        output_buffer_write;
   logic [6:0]  output_buffer_write_address;
