--- a/tb/dce_tb.sv
+++ b/tb/dce_tb.sv
@@ -106,6 +106,7 @@
 
   string test_name;
   string case_name;
+  string case_folder;                       // folder of the case files, +cases=DIR
   int seed;
   int stagger;                              // S of the case
   int image_count;
@@ -1458,10 +1459,10 @@
   // CASE LOADING
   task automatic load_case();
     int base;
-    $readmemh($sformatf("tests/cases/%s_setup.hex", case_name), setup_words);
-    $readmemh($sformatf("tests/cases/%s_raster.hex", case_name), raster_words);
-    $readmemh($sformatf("tests/cases/%s_blank.hex", case_name), blank_words);
-    $readmemh("tests/cases/tags_script.hex", script_words);
+    $readmemh($sformatf("%s/%s_setup.hex", case_folder, case_name), setup_words);
+    $readmemh($sformatf("%s/%s_raster.hex", case_folder, case_name), raster_words);
+    $readmemh($sformatf("%s/%s_blank.hex", case_folder, case_name), blank_words);
+    $readmemh($sformatf("%s/tags_script.hex", case_folder), script_words);
     if (int'(setup_words[0]) != SPILL_REACH) begin
       fail($sformatf("case %s was generated for SPILL_REACH %0d, the design has %0d", case_name, setup_words[0], SPILL_REACH));
     end
@@ -1589,6 +1590,9 @@
       "dense": case_name = "dense";
       default: case_name = "mixed";
     endcase
+    // A run may take another case (+case=NAME) from another folder (+cases=DIR).
+    void'($value$plusargs("case=%s", case_name));
+    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
     load_case();
     next_tag = seed % 256;
 
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -104,12 +104,27 @@
 
 
 def trim_map():
-    """Every trim at every position: row b takes trim b - 32. The beamlets are
-    weak with a small fraction, so residuals saturate, every pixel spills into
-    its neighbours, and most commands pass Cmax, which the on-time then shows."""
+    """Trims at every position, for the ECO revision. In the base every row is
+    weak with a small fraction, but with ECO 1 such a pixel refuses every
+    share, no residual builds up from shares, and no command passes Cmax. Here
+    rows 0 to 15 stay weak with a small fraction (trims -32 to -17), and spill
+    from residuals held at 127; rows 16 to 47 are dead, accept the shares and
+    build residuals of up to 127; rows 48 to 63 are weak with w = 128, the
+    smallest that accepts, and take trims -8 to 7. A pixel row meets the three
+    blocks in its passes (b = u + 16p), and the model gives commands above
+    Cmax at trims of 5 and below at 63 of the 64 positions (none at position
+    0, which takes shares from one side only), and above Cmax(t) for each trim
+    t from 1 to 7 at 60 to 63 positions. Trims -16 to -9 and 8 to 31 are not
+    taken by a driving beamlet in this case."""
     commands = [(4, 0, 0, make_entry(GOOD, 0))]
     for b in range(64):
-        commands.append((3, b, 0, make_entry(WEAK, b - 32, 4 + b)))
+        if b < 16:
+            entry = make_entry(WEAK, b - 32, 4 + b)
+        elif b < 48:
+            entry = make_entry(DEAD, b - 32, 4 + b)
+        else:
+            entry = make_entry(WEAK, b - 56, 128)
+        commands.append((3, b, 0, entry))
     return commands
 
 
@@ -144,6 +159,43 @@
     return [(2, b, k, status.entries[b][k]) for _, b, k, _ in picks]
 
 
+def eco1_map():
+    """ECO 1: weak beamlets at w = 127, which refuse every share, and at w = 128,
+    which accept, each with senders on both sides. They stand at the lane
+    boundaries, where the shares cross on the spill buses, at positions 0 and
+    63, and inside a lane. Dead senders spill positive shares and stuck-on
+    senders negative ones. Dead and stuck-on receivers with w below 128, and
+    weak ones with other fractions and trims, show that only the weak state and
+    w[7] decide. The good fill carries a fraction below 128 too."""
+    dead, stuck = make_entry(DEAD, 0, 0x10), make_entry(STUCK, 0, 0x20)
+
+    def weak(fraction, trim=0):
+        return make_entry(WEAK, trim, fraction)
+
+    rows = {
+        2: {13: dead, 14: dead, 15: weak(127), 16: weak(128), 17: dead, 18: dead},
+        6: {29: stuck, 30: stuck, 31: weak(128), 32: weak(127), 33: stuck, 34: stuck},
+        10: {45: dead, 46: stuck, 47: weak(127, 5), 48: weak(0, -7), 49: stuck, 50: dead},
+        14: {14: dead, 15: weak(128), 16: weak(255), 17: stuck},
+        18: {30: dead, 31: weak(127), 32: dead, 33: dead},
+        22: {0: weak(127), 1: dead, 2: dead, 61: dead, 62: dead, 63: weak(127)},
+        26: {0: weak(128), 1: stuck, 2: dead, 61: stuck, 62: dead, 63: weak(128)},
+        30: {0: weak(0), 1: dead, 62: dead, 63: weak(100, 31)},
+        34: {3: dead, 4: dead, 5: weak(127), 6: dead, 7: dead, 8: weak(128), 9: dead, 10: dead},
+        38: {20: dead, 21: dead, 22: make_entry(DEAD, 0, 5), 23: dead, 24: dead,
+             40: stuck, 41: stuck, 42: make_entry(STUCK, 0, 0), 43: stuck, 44: stuck},
+        42: {14: dead, 15: dead, 16: weak(127), 17: dead, 30: dead, 31: dead, 32: weak(127), 33: dead,
+             46: dead, 47: dead, 48: weak(127), 49: dead},
+        46: {14: dead, 15: weak(127), 16: dead, 17: dead, 30: stuck, 31: weak(127), 32: stuck, 33: stuck,
+             46: dead, 47: weak(127), 48: dead, 49: dead},
+    }
+    commands = [(4, 0, 0, make_entry(GOOD, 0, 0x35))]
+    for b in sorted(rows):
+        for k, entry in sorted(rows[b].items()):
+            commands.append((1, b, k, entry))
+    return commands
+
+
 # CASES
 
 CASES = {
@@ -154,6 +206,11 @@
     "dense": (5, dense_map, (heavy_image(41), random_image(42))),
 }
 
+# Cases of the ECOs, made only with the ECO's option
+ECO_CASES = {
+    "eco1": (6, eco1_map, (heavy_image(51), random_image(52))),
+}
+
 
 def hex_line(value, digits):
     return f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n"
@@ -186,7 +243,7 @@
 
 
 def build_case(name, options, files, report):
-    stagger, map_of, images = CASES[name]
+    stagger, map_of, images = CASES[name] if name in CASES else ECO_CASES[name]
     options = model.Options(stagger=stagger, spill_reach=options.spill_reach,
                             eco1=options.eco1, eco2=options.eco2)
     commands = order_writes(map_of())
@@ -273,7 +330,8 @@
 def generate(options):
     files = {}
     report = []
-    for name in CASES:
+    names = list(CASES) + [name for name in ECO_CASES if getattr(options, name)]
+    for name in names:
         images = build_case(name, options, files, report)
         if name == "mixed":
             files["tags_script.hex"] = "".join(tags_script(images))
