--- a/rtl/dce_x_splitter.sv
+++ b/rtl/dce_x_splitter.sv
@@ -47,8 +47,9 @@
 
   // SPLITTERS
   for (genvar k = 0; k < 64; k++) begin : g_position
-    // ECO 2 changes this constant to k mod 4, so keep one compare per position.
-    localparam logic [1:0] REMAINDER_PASS = 2'd0;
+    // ECO 2: the remainder of position k goes to pass k mod 4 (the
+    // specification, Pass splitter).
+    localparam logic [1:0] REMAINDER_PASS = 2'(k % 4);
 
     logic [7:0] dose;
     logic       remainder_taken;
