--- a/rtl/expert_group.sv
+++ b/rtl/expert_group.sv
@@ -20,7 +20,8 @@
   output logic               result_valid,
   output logic               result_gate,
   output logic [1:0]         result_index,
-  output logic [7:0]         result_data
+  output logic [7:0]         result_data,
+  output logic               result_clip
 );
 
   localparam int GATE_UNITS = 4 - LANES;
@@ -181,6 +182,7 @@
     .out_valid (result_valid),
     .out_tag   ({result_gate, result_index}),
     .out_data  (result_data),
+    .out_clip  (result_clip),
     .busy      (requant_busy)
   );
 
