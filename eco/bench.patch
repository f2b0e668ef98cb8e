--- a/tb/ppr_tb.sv
+++ b/tb/ppr_tb.sv
@@ -479,7 +479,7 @@
     // Peak of the previous crossing
     threshold = int'(config_value[channel][THRESHOLD] & 32'h3FFF);
     peak = (n >= taps + 1) && (last_y[channel] > prior_y[channel]) && (last_y[channel] >= y)
-           && (last_y[channel] > threshold);
+           && (last_y[channel] >= threshold);
 
     // Saturation state
     saturated = (sat_pending[channel] == 1);
@@ -1992,8 +1992,8 @@
     string stimulus_file;
     string expected_file;
     int handle;
-    stimulus_file = {"tests/cases/", name, ".stim.hex"};
-    expected_file = {"tests/cases/", name, ".exp.hex"};
+    stimulus_file = {"build/eco/src/tests/cases/", name, ".stim.hex"};
+    expected_file = {"build/eco/src/tests/cases/", name, ".exp.hex"};
     handle = $fopen(stimulus_file, "r");
     if (handle == 0) begin
       fail({"cannot open ", stimulus_file});
@@ -2981,6 +2981,10 @@
         wait_ready();
         run_ops();
         run_case("impulse", 1'b0, 1'b0);
+        reset_pulse(RESET_BOTH, 0);
+        wait_ready();
+        run_ops();
+        run_case("threshold", 1'b0, 1'b0);
         finish_run(600, 500);
       end
       "saturation": begin
