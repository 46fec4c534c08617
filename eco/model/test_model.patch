--- a/model/test_model.py
+++ b/model/test_model.py
@@ -10,7 +10,7 @@
 from mmoe_model import EXPERTS, FEATURES, OUTPUTS, TASKS
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
-CASE_NAMES = ("random", "extremes")
+CASE_NAMES = ("random", "extremes", "saturation")
 
 
 # ARITHMETIC
@@ -50,6 +50,53 @@
     assert model.requantize(-1040384, 1, 13) == -127
 
 
+def test_rounded_quotient():
+    # (sum, scale, shift, quotient before the clamp, counted)
+    cases = [
+        (127, 1, 0, 127, False), (128, 1, 0, 128, True), (-128, 1, 0, -128, False), (-129, 1, 0, -129, True),
+        (254, 1, 1, 127, False), (255, 1, 1, 128, True), (253, 1, 1, 126, False),
+        (-256, 1, 1, -128, False), (-257, 1, 1, -128, False), (-258, 1, 1, -129, True), (-259, 1, 1, -130, True),
+        (509, 1, 2, 127, False), (510, 1, 2, 128, True), (-514, 1, 2, -128, False), (-515, 1, 2, -129, True),
+        (127, 65535, 16, 127, False), (128, 65535, 16, 128, True), (-128, 65535, 16, -128, False),
+        (-129, 65535, 16, -129, True), (85, 3, 1, 128, True), (84, 3, 1, 126, False),
+        (-(1 << 20), 65535, 0, -(1 << 20) * 65535, True),
+    ]
+    for total, scale, shift, quotient, counted in cases:
+        assert model.rounded_quotient(total, scale, shift) == quotient, (total, scale, shift)
+        assert model.out_of_range(quotient) == counted, (total, scale, shift)
+        assert model.requantize(total, scale, shift) == max(-128, min(127, quotient))
+
+
+def test_sample_counts():
+    ones = [[[1] * FEATURES for _ in range(OUTPUTS)] for _ in range(EXPERTS)]
+    zero_gates = [[[0] * FEATURES for _ in range(EXPERTS)] for _ in range(TASKS)]
+
+    # every expert output at 8128 and every logit at 0, equal gates
+    result = model.run_sample([127] * FEATURES, ones, zero_gates, [1] * 8, [0] * 8, [1] * 4, [0] * 4)
+    assert result.outputs == [[127] * 32] * 4
+    assert (result.requant_saturations, result.output_saturations) == (256, 0)
+
+    # expert outputs far below -128 count, and ReLU leaves nothing to clip
+    result = model.run_sample([-127] * FEATURES, ones, zero_gates, [1] * 8, [0] * 8, [1] * 4, [0] * 4)
+    assert result.outputs == [[0] * 32] * 4
+    assert (result.requant_saturations, result.output_saturations) == (256, 0)
+
+    # seven logits at 127 and one at -128 give gates of 37 (sum 259), so
+    # every byte sums to 128.49 and clips
+    gate_weights = [[[1 if e < 7 else -1] * FEATURES for e in range(EXPERTS)] for _ in range(TASKS)]
+    result = model.run_sample([127] * FEATURES, ones, gate_weights, [1] * 8, [0] * 8, [1] * 4, [0] * 4)
+    assert result.gates == [[37] * 7 + [0]] * 4
+    assert result.outputs == [[127] * 32] * 4
+    assert (result.requant_saturations, result.output_saturations) == (288, 128)
+
+    # a logit of exactly 127 and a shift that keeps every expert in range
+    gate_weights = [[[0] * FEATURES for _ in range(EXPERTS)] for _ in range(TASKS)]
+    gate_weights[0][3][0] = 1
+    result = model.run_sample([127] + [0] * 63, ones, gate_weights, [1] * 8, [0] * 8, [1] * 4, [0] * 4)
+    assert result.logits[0][3] == 127 and result.experts[0][0] == 127
+    assert (result.requant_saturations, result.output_saturations) == (0, 0)
+
+
 def test_softmax_equal_logits():
     trace = model.softmax_trace([5] * 8)
     assert trace.total == 524280 and trace.reciprocal == 1048592
@@ -206,6 +253,10 @@
         experts = read_hex(folder / "experts.hex")
         assert (len(beats), len(outputs), len(logits), len(gates), len(experts)) == \
             (2 * count, 4 * count, count, count, 8 * count), name
+        counts = None
+        if (folder / "saturations.hex").exists():
+            counts = read_hex(folder / "saturations.hex")
+            assert len(counts) == count, name
 
         for n in range(count):
             features = (model.unpack_bytes(beats[2 * n], signed=True)
@@ -219,6 +270,8 @@
                 assert logit_bytes == result.logits[t] and gate_bytes == result.gates[t], (name, n, t)
             for e in range(EXPERTS):
                 assert model.unpack_bytes(experts[8 * n + e]) == result.experts[e], (name, n, e)
+            if counts is not None:
+                assert counts[n] == result.requant_saturations << 32 | result.output_saturations, (name, n)
 
 
 # RUNNER
