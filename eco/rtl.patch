diff --git a/rtl/ppr_peak.sv b/rtl/ppr_peak.sv
index 0400c91..35f7fbb 100644
--- a/rtl/ppr_peak.sv
+++ b/rtl/ppr_peak.sv
@@ -1,6 +1,6 @@
 // Peak finder of one lane. While FIR holds y[m+1] of a channel, the channel's
 // filter history holds y[m] and y[m-1], and crossing m is a peak when y[m] rises
-// above y[m-1], is not below y[m+1] and passes the threshold. A peak or a
+// above y[m-1], is not below y[m+1] and reaches the threshold. A peak or a
 // saturation decision flags the crossing, which then reads the shape table if
 // saturated and the calibration table otherwise. The table address goes to the
 // SRAM address register and the fraction is kept for the interpolator.
@@ -72,7 +72,7 @@ module ppr_peak
   end
 
   // Decisions
-  assign is_peak = fir_armed && fir_candidate > fir_preceding && fir_candidate >= fir_y && fir_candidate > fir_threshold;
+  assign is_peak = fir_armed && fir_candidate > fir_preceding && fir_candidate >= fir_y && fir_candidate >= fir_threshold;
   assign lookup = is_peak || fir_saturated;
 
   // Table address and fraction
