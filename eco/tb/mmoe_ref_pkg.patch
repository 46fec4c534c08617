--- a/tb/mmoe_ref_pkg.sv
+++ b/tb/mmoe_ref_pkg.sv
@@ -52,10 +52,16 @@
       return int'(value);
     endfunction
 
-    static function int requantize(longint acc, logic [31:0] scale_reg);
+    // Quotient after rounding and before the clamp, which the saturation
+    // counters judge.
+    static function longint rounded_quotient(longint acc, logic [31:0] scale_reg);
       longint product;
       product = acc * longint'({48'd0, scale_reg[15:0]});
-      return saturate(round_half_even(product, int'(scale_reg[20:16])), -128, 127);
+      return round_half_even(product, int'(scale_reg[20:16]));
+    endfunction
+
+    static function int out_of_range(longint value);
+      return (value < -128 || value > 127) ? 1 : 0;
     endfunction
 
     // SOFTMAX
@@ -98,13 +104,18 @@
         output logic [3:0][255:0] beats,
         output logic [3:0][7:0][7:0] logits,
         output logic [3:0][7:0][7:0] gates,
-        output logic [7:0][31:0][7:0] experts);
+        output logic [7:0][31:0][7:0] experts,
+        output int requant_saturations,
+        output int output_saturations);
       logic [63:0][7:0] x;
       logic [31:0][7:0] word;
       longint acc;
       longint sum;
+      longint quotient;
       int value;
       x = features_in;
+      requant_saturations = 0;
+      output_saturations = 0;
 
       // experts
       for (int e = 0; e < EXPERTS; e++)
@@ -114,7 +125,9 @@
             word = expert_words[64 * (o / 4) + f];
             acc = acc + longint'($signed(x[f])) * longint'($signed(word[4 * e + o % 4]));
           end
-          value = requantize(acc, scale_regs[e]);
+          quotient = rounded_quotient(acc, scale_regs[e]);
+          requant_saturations += out_of_range(quotient);
+          value = saturate(quotient, -128, 127);
           experts[e][o] = (value < 0) ? 8'd0 : value[7:0];
         end
 
@@ -126,7 +139,9 @@
             word = gate_words[f];
             acc = acc + longint'($signed(x[f])) * longint'($signed(word[4 * e + t]));
           end
-          value = requantize(acc, scale_regs[8 + t]);
+          quotient = rounded_quotient(acc, scale_regs[8 + t]);
+          requant_saturations += out_of_range(quotient);
+          value = saturate(quotient, -128, 127);
           logits[t][e] = value[7:0];
         end
 
@@ -139,7 +154,9 @@
           sum = 0;
           for (int e = 0; e < EXPERTS; e++)
             sum = sum + longint'(gates[t][e]) * longint'(experts[e][o]);
-          value = saturate(round_half_even(sum, 8), 0, 127);
+          quotient = round_half_even(sum, 8);
+          output_saturations += out_of_range(quotient);
+          value = saturate(quotient, 0, 127);
           beats[t][8 * o +: 8] = value[7:0];
         end
     endfunction
