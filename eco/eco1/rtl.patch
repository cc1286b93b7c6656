--- a/rtl/dce_lane_phase2.sv
+++ b/rtl/dce_lane_phase2.sv
@@ -21,6 +21,14 @@
   output logic signed [DOSE_WIDTH-1:0]  residual                       // sat8(L1), before any register
 );
 
+  // ACCEPT GATE
+  // A pixel under a weak beamlet with w below 128 refuses every share, its own lane's and the bus slot's
+  // alike. A refused share is dropped: the lane's dropped-dose counter takes it from the balance of the
+  // row without a term of its own.
+  logic accept;
+
+  assign accept = state != STATE_WEAK || fraction[7];
+
   // EARLY TERMS
   // Everything but the bus slot is known early in the cycle, so the slot enters three short adders at
   // the end: C1 itself, C1 against Cmax, and L1 + E1.
@@ -47,7 +55,7 @@
   always_comb begin
     inbound_sum = 11'sd0;
     for (int k = 0; k < 2*SPILL_REACH; k++) begin
-      inbound_sum = inbound_sum + 11'(inbound[k]);
+      inbound_sum = inbound_sum + (accept ? 11'(inbound[k]) : 11'sd0);
     end
   end
 
@@ -56,14 +64,16 @@
   assign base_balance = base - $signed({3'b000, penalty});
 
   // ACCEPT AND CLAMP
-  logic signed [10:0] command;
-  logic signed [10:0] over;
-  logic signed [10:0] balance_next;
-  logic [7:0]         limited_next;
-
-  assign command = base + 11'(crossing);
-  assign over = base_over + 11'(crossing);
-  assign balance_next = base_balance + 11'(crossing);
+  logic signed [SPILL_WIDTH-1:0] crossing_accepted;
+  logic signed [10:0]            command;
+  logic signed [10:0]            over;
+  logic signed [10:0]            balance_next;
+  logic [7:0]                    limited_next;
+
+  assign crossing_accepted = accept ? crossing : '0;
+  assign command = base + 11'(crossing_accepted);
+  assign over = base_over + 11'(crossing_accepted);
+  assign balance_next = base_balance + 11'(crossing_accepted);
 
   always_comb begin
     if (command < 0) begin
