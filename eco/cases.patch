--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -31,6 +31,7 @@
     def __init__(self, taps):
         self.taps = taps
         self.ops = []
+        self.intended = None
 
     def write(self, address, data):
         self.ops.append(("write", address, data & 0xFFFFFFFF))
@@ -607,7 +608,140 @@
     return script
 
 
-CASES = ("vectors", "impulse", "saturation", "workload", "partial", "idle")
+def filter_outputs(samples, pedestal, coefficients, shift):
+    history = []
+    outputs = []
+    for x in samples:
+        history = [x - pedestal] + history[:len(coefficients) - 1]
+        outputs.append(m.fir(history, coefficients, shift))
+    return outputs
+
+
+def rising_pair(value, gain, shift):
+    """d[m-1] and d[m] that give y[m] = value, with y = (gain * d[n] + d[n-1]) >> shift.
+
+    d[m-1] is at most 0, so y[m-1] is 0 when d[m-2] is 0 and the rise is always genuine."""
+    total = value << shift
+    newest = -(-total // gain)
+    return [total - gain * newest, newest]
+
+
+# Thresholds of the first episode, three per lane from the low, middle and high thirds
+THRESHOLDS = (1, 2, 127, 128, 255, 1000, 4095, 4096, 5461, 8191, 8192, 10922, 12345, 15000,
+              16254, 16256, 16381, 16382)
+EVENT_SPACING = 5
+
+
+def case_threshold(taps):
+    script = Script(taps)
+    script.intended = []
+    pedestals = [20 + 83 * c for c in range(m.CHANNELS)]
+    shifts = [c % 2 for c in range(m.CHANNELS)]
+    gains = [15 - c % 3 for c in range(m.CHANNELS)]
+    coefficients = [[gains[c], 1] + [0] * (taps - 2) for c in range(m.CHANNELS)]
+    table = random_table(21)
+
+    # Even channels assign a saturation to its own crossing, odd ones to the next
+    for c in range(m.CHANNELS):
+        coeff = sum(v << (4 * k) for k, v in enumerate(coefficients[c]))
+        sat_t1 = 0 if c % 2 == 0 else 4094
+        script.channel_config(c, [pedestals[c], coeff, shifts[c], 0, sat_t1, 0])
+    script.load_tables(range(m.LANES), table)
+
+    def intended_word(c, saturated, peak, y, slope):
+        if not (saturated or peak):
+            return 0
+        word, fraction = m.table_address(c % m.SLOTS, saturated, y, slope)
+        return m.output_word(saturated, peak, m.interpolate(table(c // m.SLOTS, word), fraction))
+
+    def episode(thresholds, plans):
+        """plans[c] lists (crossing, kind, value): a rise to value, a clamp or a saturation."""
+        length = max(crossing for plan in plans for crossing, _, _ in plan) + 4
+        columns = []
+        for c in range(m.CHANNELS):
+            script.config(c, m.PEAK_THRESHOLD, thresholds[c])
+            x = [pedestals[c]] * length
+            targets = {}
+            for crossing, kind, value in plans[c]:
+                if kind == "rise":
+                    pair = rising_pair(value, gains[c], shifts[c])
+                    x[crossing - 1:crossing + 1] = [pedestals[c] + d for d in pair]
+                    targets[crossing] = (False, value, 0)
+                elif kind == "clamp":
+                    x[crossing] = 4094
+                    targets[crossing] = (False, m.FILTER_MAX, 0)
+                else:
+                    x[crossing - 1:crossing + 1] = [pedestals[c] + value, m.SAMPLE_MAX]
+                    targets[crossing] = (c % 2 == 0, m.FILTER_MAX, value)
+                    if c % 2:
+                        targets[crossing + 1] = (True, None, value)
+
+            # Each target is a strict rise to exactly its value and no higher after it
+            y = filter_outputs(x, pedestals[c], coefficients[c], shifts[c])
+            words = [0] * length
+            for crossing, (saturated, value, slope) in targets.items():
+                if value is None:
+                    words[crossing] = intended_word(c, True, False, 0, slope)
+                    continue
+                if not (y[crossing] == value and y[crossing - 1] < value >= y[crossing + 1]):
+                    raise ValueError("threshold case: channel %d crossing %d has y %s, not a peak "
+                                     "shape at %d" % (c, crossing, y[crossing - 1:crossing + 2],
+                                                      value))
+                peak = crossing >= taps and value >= thresholds[c]
+                words[crossing] = intended_word(c, saturated, peak, value, slope)
+            columns.append((x, words))
+
+        script.enable(all_lanes())
+        for n in range(length):
+            script.strobe([columns[c][0][n] for c in range(m.CHANNELS)])
+            script.intended.append([columns[c][1][n - 1] if n else 0 for c in range(m.CHANNELS)])
+        script.enable(0)
+        script.strobe(list(pedestals))
+        script.intended.append([0] * m.CHANNELS)
+        script.wait(0)
+        script.read(m.config_address(17, m.PEAK_THRESHOLD))
+
+    def spaced(start, values, kind="rise"):
+        return [(start + EVENT_SPACING * k, kind, value) for k, value in enumerate(values)]
+
+    # Below, at and above each threshold, first at equality unarmed (even) or just armed (odd)
+    thresholds = [THRESHOLDS[c // m.SLOTS + m.LANES * (c % m.SLOTS)] for c in range(m.CHANNELS)]
+    plans = []
+    for c, threshold in enumerate(thresholds):
+        values = [threshold, threshold - 1, threshold, threshold + 1, threshold]
+        plans.append(spaced(taps - 1 + c % 2, [v for v in values if 0 < v <= m.FILTER_MAX]))
+    episode(thresholds, plans)
+
+    # Threshold 16383: reached exactly, by the clamp, and by a saturated sample
+    plans = []
+    for c in range(m.CHANNELS):
+        plan = spaced(taps, [m.FILTER_MAX - 1, m.FILTER_MAX, m.FILTER_MAX - 1])
+        plan.append((taps + 3 * EVENT_SPACING, "clamp", None))
+        plan.append((taps + 4 * EVENT_SPACING, "saturation", 100 + 37 * c))
+        plans.append(plan)
+    episode([m.FILTER_MAX] * m.CHANNELS, plans)
+
+    # Threshold 0: a flat 0 never rises, so 1 is the smallest peak
+    plans = [spaced(taps - 1 + c % 2, [1, 1, 2, 1]) for c in range(m.CHANNELS)]
+    episode([0] * m.CHANNELS, plans)
+    script.read(m.CROSSING_COUNT_ADDRESS)
+    return script
+
+
+def check_intended(name, script, exp):
+    if script.intended is None:
+        return
+    if len(script.intended) != len(exp) - 1:
+        raise ValueError("%s: %d outputs, %d intended" % (name, len(exp) - 1, len(script.intended)))
+    for index, words in enumerate(script.intended):
+        produced = [(exp[index] >> (14 * c)) & 0x3FFF for c in range(m.CHANNELS)]
+        for c in range(m.CHANNELS):
+            if produced[c] != words[c]:
+                raise ValueError("%s: output %d channel %d is 0x%04x from the model, 0x%04x intended"
+                                 % (name, index, c, produced[c], words[c]))
+
+
+CASES = ("vectors", "impulse", "saturation", "workload", "partial", "idle", "threshold")
 
 
 def make_case(name, taps):
@@ -623,6 +757,8 @@
         return case_load(taps, 0x3017, 0x03)
     if name == "idle":
         return case_load(taps, 0x3017, 0x00)
+    if name == "threshold":
+        return case_threshold(taps)
     raise ValueError(name)
 
 
@@ -637,6 +773,7 @@
     for name in CASES:
         script = make_case(name, args.taps)
         ops, stim, exp, model = build(script)
+        check_intended(name, script, exp)
         write_case(args.out, name, args.taps, stim, exp)
         if not args.quiet:
             print(summary(name, ops, exp, model))
