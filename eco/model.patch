--- a/model/ppr_model.py
+++ b/model/ppr_model.py
@@ -126,7 +126,7 @@
 
 
 def peak_decision(y_before, y_now, y_after, threshold, armed=True):
-    return bool(armed and y_now > y_before and y_now >= y_after and y_now > threshold)
+    return bool(armed and y_now > y_before and y_now >= y_after and y_now >= threshold)
 
 
 def saturation_detection(x_now, x_previous, x_before, t1, t2, armed=True):
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -103,11 +103,21 @@
     assert m.peak_decision(100, 101, 101, 100) is True
     assert m.peak_decision(101, 101, 50, 0) is False
     assert m.peak_decision(100, 200, 201, 0) is False
-    assert m.peak_decision(100, 200, 150, 200) is False
+    assert m.peak_decision(100, 200, 150, 201) is False
+    assert m.peak_decision(100, 200, 150, 200) is True
     assert m.peak_decision(100, 200, 150, 199) is True
+    assert m.peak_decision(100, 200, 150, 200, armed=False) is False
     assert m.peak_decision(100, 200, 150, 0, armed=False) is False
 
 
+def test_peak_threshold_extremes():
+    assert m.peak_decision(16382, 16383, 16383, 16383) is True
+    assert m.peak_decision(0, 16382, 0, 16383) is False
+    # y is never negative, so at threshold 0 a crossing at 0 cannot rise and 1 is the least peak
+    assert m.peak_decision(0, 0, 0, 0) is False
+    assert m.peak_decision(0, 1, 1, 0) is True
+
+
 # Saturation unit
 
 def test_saturation_assignment_to_the_crossing_itself():
@@ -304,6 +314,29 @@
         assert [words[0] for words in outputs] == expected
 
 
+def test_peak_at_threshold_16383():
+    # Channel 0: y = 15 x[n] + x[n-1], so 3 then 1092 gives 16383 and 2 then 1092 gives 16382.
+    # 4094 alone gives 61410, which clamps to 16383.
+    config = {0: [0, coeff([15, 1, 0, 0, 0]), 0, 16383, 4095, 4095]}
+    # y = 16383 reads word 127 with fraction 127: 1000 + (128 * 127 + 64) >> 7 = 1127
+    ppr = block_with(config, {(0, 127): word(1000, 128)})
+    ppr.write(m.LANE_ENABLE_ADDRESS, 0x01)
+    stream = [0] * 6 + [3, 1092, 0, 0, 2, 1092, 0, 0, 0, 4094, 0, 0]
+    outputs = [ppr.strobe(samples({0: x}))[0] for x in stream]
+    expected = [0] * len(stream)
+    expected[8] = expected[16] = 0x1000 | 1127
+    assert outputs == expected
+
+
+def test_peak_at_threshold_0():
+    # Channel 0: y = x. The flat 0 before the bump is never a peak, the bump of 1 is.
+    config = {0: [0, coeff([1, 0, 0, 0, 0]), 0, 0, 4095, 4095]}
+    ppr = block_with(config, LINEAR_LOW_WORDS)
+    ppr.write(m.LANE_ENABLE_ADDRESS, 0x01)
+    outputs = [ppr.strobe(samples({0: x}))[0] for x in [0] * 7 + [1, 0, 0, 0]]
+    assert outputs == [0] * 8 + [0x1000 | 1, 0, 0]
+
+
 def test_flat_input_after_enable_gives_no_peak():
     # Flat 100, c = 15 each, shift 3: y = 187, 375, 562, 750, 937, 937, ...
     config = {0: [0, coeff([15] * 5), 3, 500, 4095, 4095]}
@@ -497,7 +530,7 @@
     assert result.returncode == 0, result.stderr
     produced = sorted(os.listdir(tmp_path))
     assert produced == sorted(os.listdir(committed))
-    assert len(produced) == 12
+    assert len(produced) == 14
     match, mismatch, errors = filecmp.cmpfiles(committed, str(tmp_path), produced, shallow=False)
     assert mismatch == [] and errors == []
 
