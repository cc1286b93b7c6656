--- a/rtl/dce_lane_phase2.sv
+++ b/rtl/dce_lane_phase2.sv
@@ -43,15 +43,20 @@
     end
   end
 
+  // ECO 1: a pixel under a weak beamlet with w below 128 refuses every share as well
+  logic accept_decoded;
+
+  assign accept_decoded = accept && (state != STATE_WEAK || fraction[7]);
+
   dce_lane_accept_gate u_own_gate (
-    .accept   (accept),
+    .accept   (accept_decoded),
     .value    (own_sum),
     .accepted (own_accepted)
   );
 
   if (SLOT) begin : g_slot_gate
     dce_lane_accept_gate u_slot_gate (
-      .accept   (accept),
+      .accept   (accept_decoded),
       .value    (crossing),
       .accepted (crossing_accepted)
     );
