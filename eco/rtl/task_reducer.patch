--- a/rtl/task_reducer.sv
+++ b/rtl/task_reducer.sv
@@ -7,7 +7,8 @@
   input  logic        in_valid,
   input  logic [63:0] results,
   output logic        out_valid,
-  output logic [7:0]  out_data
+  output logic [7:0]  out_data,
+  output logic        out_clip
 );
 
   // CLOCK GATE
@@ -54,10 +55,13 @@
   assign rounded = {1'b0, quotient} + {10'd0, round_up};
 
   always_ff @(posedge reducer_clk) begin
-    if (!rst_n)
+    if (!rst_n) begin
       out_valid <= 1'b0;
-    else
+      out_clip <= 1'b0;
+    end else begin
       out_valid <= valid_1;
+      out_clip <= valid_1 & (rounded > 11'd127);
+    end
   end
 
   always_ff @(posedge reducer_clk) begin
