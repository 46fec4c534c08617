--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -20,6 +20,7 @@
     task_scales: list
     task_shifts: list
     samples: list
+    counts: bool = False  # write saturations.hex
 
     def run(self):
         return [model.run_sample(x, self.expert_weights, self.gate_weights,
@@ -295,6 +296,266 @@
     assert not missing, f"extremes not reached: {sorted(missing)}"
 
 
+# SATURATION CASE
+#
+# Sample n (0 to 6) has x[2n] = 1 and x[2n + 1] = 127 and every other feature
+# 0, so each value's sum is a + 127b for its weights a and b on those two
+# features, and every one of the 288 requantizer values of a sample can be
+# placed on its own. Sample 7 is random over all features. The scales and
+# shifts differ between experts and between tasks, so the bounds of the
+# rounded quotient are met at shift 0, at ties and with a scale near 2^16.
+
+SATURATION_EXPERT_SCALES = [1, 1, 1, 65535, 3, 1, 40000, 5]
+SATURATION_EXPERT_SHIFTS = [0, 1, 2, 16, 1, 0, 15, 3]
+SATURATION_TASK_SCALES = [1, 1, 65535, 3]
+SATURATION_TASK_SHIFTS = [0, 1, 16, 2]
+SUM_LIMIT = 127 * 127 + 63
+
+
+def place_sum(weights, n, total):
+    high = round(total / 127)
+    low = total - 127 * high
+    assert -128 <= high <= 127 and -128 <= low <= 127, total
+    weights[2 * n] = low
+    weights[2 * n + 1] = high
+
+
+def highest_sum_in_range(scale, shift):
+    # largest sum whose rounded quotient is 127 or less
+    total = (128 << shift) // scale + 2
+    while model.rounded_quotient(total, scale, shift) > 127:
+        total -= 1
+    return total
+
+
+def lowest_sum_in_range(scale, shift):
+    # smallest sum whose rounded quotient is -128 or more
+    total = -((129 << shift) // scale) - 2
+    while model.rounded_quotient(total, scale, shift) < -128:
+        total += 1
+    return total
+
+
+def sum_for(scale, shift, quotient):
+    # the sum whose rounded quotient lies nearest the one given, exact where
+    # the scale and shift reach it
+    centre = round((quotient << shift) / scale)
+    candidates = range(centre - 2 - (2 << shift) // scale, centre + 3 + (2 << shift) // scale)
+    return min(candidates, key=lambda total: (abs(model.rounded_quotient(total, scale, shift) - quotient),
+                                              abs(total - centre)))
+
+
+def reachable_outputs(scale, shift):
+    return {q for q in (model.rounded_quotient(total, scale, shift) for total in range(-4096, 4096))
+            if 0 <= q <= 127}
+
+
+def weighted_parts(gates, allowed, target):
+    # y[e] from allowed[e] with sum over e of gates[e] * y[e] equal to
+    # target, searched as a deficit below the largest sum
+    tops = [max(values) for values in allowed]
+    deficit = sum(g * y for g, y in zip(gates, tops)) - target
+    reached = {0: []}
+    for gate, top, values in zip(gates, tops, allowed, strict=True):
+        following = {}
+        for total, parts in reached.items():
+            for y in sorted(values, reverse=True):
+                value = total + gate * (top - y)
+                if value > deficit:
+                    break
+                following.setdefault(value, parts + [y])
+        reached = following
+    return reached.get(deficit)
+
+
+def saturation_case():
+    rng = random.Random(3)
+    expert_weights = zeros(EXPERTS, OUTPUTS, FEATURES)
+    gate_weights = zeros(TASKS, EXPERTS, FEATURES)
+    expert_scales = SATURATION_EXPERT_SCALES
+    expert_shifts = SATURATION_EXPERT_SHIFTS
+    task_scales = SATURATION_TASK_SCALES
+    task_shifts = SATURATION_TASK_SHIFTS
+
+    def set_expert(n, e, o, total):
+        place_sum(expert_weights[e][o], n, total)
+
+    def set_logit(n, t, e, total):
+        place_sum(gate_weights[t][e], n, total)
+
+    def expert_sum(e, quotient):
+        return sum_for(expert_scales[e], expert_shifts[e], quotient)
+
+    def logit_sum(t, quotient):
+        return sum_for(task_scales[t], task_shifts[t], quotient)
+
+    # S0: every quotient within -100..100 and outputs far below 127, so
+    # neither count moves.
+    for e in range(EXPERTS):
+        for o in range(OUTPUTS):
+            set_expert(0, e, o, expert_sum(e, rng.randint(-100, 100)))
+    for t in range(TASKS):
+        for e in range(EXPERTS):
+            set_logit(0, t, e, logit_sum(t, rng.randint(-100, 100)))
+
+    # S1: sums step across the upper bound, 16 below it and 16 above for
+    # each expert and 4 and 4 for each task. Task 0 at scale 1 and shift 0
+    # has a gate weight of 1 on the feature of 127, a logit of exactly 127.
+    for e in range(EXPERTS):
+        top = highest_sum_in_range(expert_scales[e], expert_shifts[e])
+        for o in range(OUTPUTS):
+            set_expert(1, e, o, top - 15 + o)
+    for t in range(TASKS):
+        top = highest_sum_in_range(task_scales[t], task_shifts[t])
+        for e in range(EXPERTS):
+            set_logit(1, t, e, top - 3 + e)
+
+    # S2: the same across the lower bound
+    for e in range(EXPERTS):
+        bottom = lowest_sum_in_range(expert_scales[e], expert_shifts[e])
+        for o in range(OUTPUTS):
+            set_expert(2, e, o, bottom - 16 + o)
+    for t in range(TASKS):
+        bottom = lowest_sum_in_range(task_scales[t], task_shifts[t])
+        for e in range(EXPERTS):
+            set_logit(2, t, e, bottom - 4 + e)
+
+    # S3: every expert output far below -128, which counts although ReLU
+    # gives 0, so no output byte can clip.
+    for e in range(EXPERTS):
+        for o in range(OUTPUTS):
+            set_expert(3, e, o, -SUM_LIMIT + rng.randint(0, 2000))
+    for t in range(TASKS):
+        for e in range(EXPERTS):
+            set_logit(3, t, e, logit_sum(t, rng.randint(-60, 60)))
+
+    # S4: output bytes at the clip. Task 0 has gates 33 x 5 and 31 x 3 (sum
+    # 258), and its first outputs get the sums nearest 127.5 x 256 (a tie
+    # that rounds to 128) from below and from above, 126.5 x 256, 127 x 256
+    # and the largest. Task 1 has gates 37 x 7, task 2 eight gates of 32,
+    # which never clip, and task 3 gates 42 and 31 x 7.
+    task_logits = [[0, 0, 0, 0, 0, -1, -1, -1], [0] * 7 + [-128], [5] * 8, [0] + [-5] * 7]
+    for t in range(TASKS):
+        for e in range(EXPERTS):
+            set_logit(4, t, e, logit_sum(t, task_logits[t][e]))
+    gates = model.softmax(task_logits[0])
+    allowed = [reachable_outputs(expert_scales[e], expert_shifts[e]) for e in range(EXPERTS)]
+    largest = sum(g * max(a) for g, a in zip(gates, allowed))
+    targets = [(32640, 0), (32639, -1), (32641, 1), (32384, 0), (32512, 0), (largest, 0)]
+    for o in range(OUTPUTS):
+        if o < len(targets):
+            target, step = targets[o]
+            parts = weighted_parts(gates, allowed, target)
+            while parts is None and step:
+                target += step
+                parts = weighted_parts(gates, allowed, target)
+            assert parts, f"no outputs give a sum of {target} with gates {gates}"
+        else:
+            parts = [rng.randint(100, 127) for _ in range(EXPERTS)]
+        for e in range(EXPERTS):
+            set_expert(4, e, o, expert_sum(e, parts[e]))
+
+    # S5: logits far out of range both ways beside ones on the bounds, and
+    # expert outputs in range
+    for t in range(TASKS):
+        top = highest_sum_in_range(task_scales[t], task_shifts[t])
+        bottom = lowest_sum_in_range(task_scales[t], task_shifts[t])
+        totals = [SUM_LIMIT, -SUM_LIMIT, top, top + 1, bottom, bottom - 1, 0, rng.randint(-200, 200)]
+        for e in range(EXPERTS):
+            set_logit(5, t, e, totals[e])
+    for e in range(EXPERTS):
+        for o in range(OUTPUTS):
+            set_expert(5, e, o, expert_sum(e, rng.randint(-128, 127)))
+
+    # S6: sums spread over -2000..2000, a mix of counted and not
+    for e in range(EXPERTS):
+        for o in range(OUTPUTS):
+            set_expert(6, e, o, rng.randint(-2000, 2000))
+    for t in range(TASKS):
+        for e in range(EXPERTS):
+            set_logit(6, t, e, rng.randint(-2000, 2000))
+
+    # S7 sees every weight, so the unused features get small random ones.
+    for rows in expert_weights + gate_weights:
+        for row in rows:
+            for f in range(14, FEATURES):
+                row[f] = rng.randint(-8, 8)
+
+    samples = []
+    for n in range(7):
+        features = [0] * FEATURES
+        features[2 * n] = 1
+        features[2 * n + 1] = 127
+        samples.append(features)
+    samples.append(random_bytes(rng, FEATURES))
+
+    return Case("saturation", expert_weights, gate_weights, expert_scales, expert_shifts,
+                task_scales, task_shifts, samples, counts=True)
+
+
+def check_saturation(case, results):
+    hits = set()
+
+    for n, r in enumerate(results):
+        for kind, scales, shifts, sums in (
+                ("expert", case.expert_scales, case.expert_shifts, r.expert_acc),
+                ("logit", case.task_scales, case.task_shifts, r.gate_acc)):
+            for unit, row in enumerate(sums):
+                for acc in row:
+                    product = acc * scales[unit]
+                    floor = product >> shifts[unit]
+                    rounded = model.round_half_even(product, shifts[unit])
+                    if floor == 127 and rounded == 127:
+                        hits.add(f"{kind} floor 127 not rounded up")
+                    if floor == 127 and rounded == 128:
+                        hits.add(f"{kind} floor 127 rounded up")
+                    if floor == -129 and rounded == -128:
+                        hits.add(f"{kind} floor -129 rounded to -128")
+                    if floor == -129 and rounded == -129:
+                        hits.add(f"{kind} -129 counted")
+                    if rounded == -128 and floor == -128:
+                        hits.add(f"{kind} exactly -128")
+                    if rounded < -1000:
+                        hits.add(f"{kind} far below -128")
+                    if is_tie(product, shifts[unit]) and (floor, rounded) in ((127, 128), (-129, -128)):
+                        hits.add(f"{kind} tie from {floor} to {rounded}")
+        if (case.task_scales[0], case.task_shifts[0]) == (1, 0) and 127 in r.gate_acc[0]:
+            hits.add("logit of exactly 127")
+        for t in range(TASKS):
+            for o in range(OUTPUTS):
+                total = model.combine_sum(r.gates[t], r.experts, o)
+                rounded = model.round_half_even(total, 8)
+                if total == 32640:
+                    hits.add("output tie to 128")
+                if rounded == 127 and total > 127 * 256:
+                    hits.add("output just below the clip")
+                if rounded > 127:
+                    hits.add("output clips")
+        if r.requant_saturations == 0 and r.output_saturations == 0:
+            hits.add("nothing clips")
+        if r.requant_saturations >= 256 and r.output_saturations == 0 \
+                and all(y == 0 for row in r.experts for y in row):
+            hits.add("experts far below, no output count")
+        if 0 < r.requant_saturations < 288 and 0 < r.output_saturations < 128:
+            hits.add("mixed counts")
+
+    wanted = {
+        "expert floor 127 not rounded up", "expert floor 127 rounded up",
+        "expert floor -129 rounded to -128", "expert -129 counted", "expert exactly -128",
+        "expert far below -128", "expert tie from 127 to 128", "expert tie from -129 to -128",
+        "logit tie from 127 to 128", "logit tie from -129 to -128",
+        "logit floor 127 not rounded up", "logit floor 127 rounded up",
+        "logit floor -129 rounded to -128", "logit -129 counted", "logit exactly -128",
+        "logit of exactly 127",
+        "output tie to 128", "output just below the clip", "output clips",
+        "nothing clips", "experts far below, no output count", "mixed counts",
+    }
+    missing = wanted - hits
+    assert not missing, f"saturation cases not reached: {sorted(missing)}"
+    assert (results[0].requant_saturations, results[0].output_saturations) == (0, 0)
+    assert results[3].output_saturations == 0
+
+
 # OUTPUT FILES
 
 def write_hex(path, lines):
@@ -325,10 +586,14 @@
     write_hex(folder / "gates.hex", [word(model.task_bytes(r.gates)) for r in results])
     write_hex(folder / "experts.hex",
               [word(model.pack_bytes(r.experts[e])) for r in results for e in range(EXPERTS)])
+    if case.counts:
+        write_hex(folder / "saturations.hex",
+                  [f"{r.requant_saturations:08x}{r.output_saturations:08x}" for r in results])
 
 
 def generate(out, verbose=True):
-    for build, check in ((random_case, check_random), (extremes_case, check_extremes)):
+    for build, check in ((random_case, check_random), (extremes_case, check_extremes),
+                         (saturation_case, check_saturation)):
         case = build()
         assert len(case.samples) <= 8
         results = case.run()
