--- a/model/mmoe_model.py
+++ b/model/mmoe_model.py
@@ -38,9 +38,17 @@
     return max(low, min(high, value))
 
 
-def requantize(acc, scale, shift, relu=False):
+def rounded_quotient(acc, scale, shift):
     assert 0 <= scale < 1 << 16 and 0 <= shift < 32
-    result = saturate(round_half_even(acc * scale, shift), -128, 127)
+    return round_half_even(acc * scale, shift)
+
+
+def out_of_range(value):
+    return not -128 <= value <= 127
+
+
+def requantize(acc, scale, shift, relu=False):
+    result = saturate(rounded_quotient(acc, scale, shift), -128, 127)
     return max(0, result) if relu else result
 
 
@@ -75,15 +83,19 @@
     return sum(gates[e] * expert_outputs[e][output] for e in range(EXPERTS))
 
 
-def combine(gates, expert_outputs):
+def combine_rounded(gates, expert_outputs):
     result = []
     for output in range(OUTPUTS):
         total = combine_sum(gates, expert_outputs, output)
         assert total >= 0
-        result.append(min(127, round_half_even(total, 8)))
+        result.append(round_half_even(total, 8))
     return result
 
 
+def combine(gates, expert_outputs):
+    return [min(127, value) for value in combine_rounded(gates, expert_outputs)]
+
+
 # SAMPLE
 
 @dataclass
@@ -96,6 +108,8 @@
     gates: list  # g[t][e]
     outputs: list  # out[t][o]
     beats: list  # four 256-bit words
+    requant_saturations: int  # REQUANT_SATURATIONS increment
+    output_saturations: int  # OUTPUT_SATURATIONS increment
 
 
 def run_sample(features, expert_weights, gate_weights,
@@ -115,9 +129,20 @@
     traces = [softmax_trace(logits[t]) for t in range(TASKS)]
     gates = [trace.gates for trace in traces]
 
-    outputs = [combine(gates[t], experts) for t in range(TASKS)]
+    rounded_sums = [combine_rounded(gates[t], experts) for t in range(TASKS)]
+    outputs = [[min(127, value) for value in row] for row in rounded_sums]
     beats = [pack_bytes(outputs[t]) for t in range(TASKS)]
-    return SampleResult(expert_acc, gate_acc, experts, logits, traces, gates, outputs, beats)
+
+    # saturation counts
+    quotients = [rounded_quotient(acc, expert_scales[e], expert_shifts[e])
+                 for e in range(EXPERTS) for acc in expert_acc[e]]
+    quotients += [rounded_quotient(acc, task_scales[t], task_shifts[t])
+                  for t in range(TASKS) for acc in gate_acc[t]]
+    requant_saturations = sum(out_of_range(q) for q in quotients)
+    output_saturations = sum(out_of_range(v) for row in rounded_sums for v in row)
+
+    return SampleResult(expert_acc, gate_acc, experts, logits, traces, gates, outputs, beats,
+                        requant_saturations, output_saturations)
 
 
 def cycles_per_sample(lanes_per_group):
