--- a/rtl/requantizer.sv
+++ b/rtl/requantizer.sv
@@ -13,6 +13,7 @@
   output logic                 out_valid,
   output logic [TAG_WIDTH-1:0] out_tag,
   output logic signed [7:0]    out_data,
+  output logic                 out_clip,        // rounded quotient outside -128 to 127
   output logic                 busy
 );
 
@@ -93,11 +94,24 @@
       saturated = rounded;
   end
 
+  // SATURATION FLAG
+  // The flag follows the rounded quotient, not the clamp select. A quotient
+  // of 127 counts only when it rounds up, and one of -129 that rounds up
+  // lands on -128 and does not count.
+  logic rounded_above;
+  logic rounded_below;
+
+  assign rounded_above = above_range & (|quotient[38:7] | increment);
+  assign rounded_below = below_range & !((quotient == -40'sd129) & increment);
+
   always_ff @(posedge clk) begin
-    if (!rst_n)
+    if (!rst_n) begin
       out_valid <= 1'b0;
-    else
+      out_clip <= 1'b0;
+    end else begin
       out_valid <= valid_2;
+      out_clip <= valid_2 & (rounded_above | rounded_below);
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -108,6 +122,8 @@
       out_data <= saturated;
   end
 
+  // Busy covers out_valid, so that a gated clock still ticks to clear the
+  // valid and the flag after the last value.
   assign busy = valid_1 | valid_2 | out_valid;
 
 endmodule
