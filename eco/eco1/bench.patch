--- a/tb/npe_tb.sv
+++ b/tb/npe_tb.sv
@@ -340,6 +340,7 @@
   int     reset_cycles = 0;
   int     cycles_since_reset = 0;
   bit     reset_outputs = 0;
+  bit     quiet_taps = 0;
   bit     switch_pending = 0;
   bit     samples_started = 0;
   bit     busy_request = 0;
@@ -426,6 +427,18 @@
                        det_tap_valid, rst_n ? $sformatf("r + %0d", cycles_since_reset - 1)
                                             : $sformatf("q + %0d", reset_cycles - 1)));
 
+      // Idle tap lanes read 0 from q + 2 of the first reset on. The start reset is
+      // released before checking begins, so its cycle r arms the check.
+      if (reset_outputs)
+        quiet_taps = 1;
+      for (int lane = 0; lane < 2; lane++)
+        if (quiet_taps && !det_tap_valid[lane]
+            && {det_tap_pattern[5 * lane +: 5], det_tap_coef[lane * TAP_BITS +: TAP_BITS]} !== '0)
+          fail($sformatf("tap fields not 0 on lane %0d in cycle %s: pattern %b coef %h", lane,
+                         rst_n ? $sformatf("r + %0d", cycles_since_reset - 1)
+                               : $sformatf("q + %0d", reset_cycles - 1),
+                         det_tap_pattern[5 * lane +: 5], det_tap_coef[lane * TAP_BITS +: TAP_BITS]));
+
       // tap updates on both lanes
       for (int lane = 0; lane < 2; lane++)
         if (det_tap_valid[lane])
