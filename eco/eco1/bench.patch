--- a/tb/dce_tb.sv
+++ b/tb/dce_tb.sv
@@ -118,6 +118,7 @@
 
   string test_name;
   string case_name;
+  string case_folder;                       // folder of the case files, +cases=DIR
   int seed;
   int stagger;                              // S of the case
   int image_count;
@@ -1654,10 +1655,10 @@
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
@@ -1810,6 +1811,9 @@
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
@@ -104,15 +104,63 @@
 
 
 def trim_map():
-    """Every trim at every position: row b takes trim b - 32. The beamlets are
-    weak with a small fraction, so residuals saturate, every pixel spills into
-    its neighbours, and most commands pass Cmax, which the on-time then shows."""
+    """Every trim on driving beamlets, for the ECO revision. In the base every
+    row is weak with a small fraction, but with ECO 1 such a pixel refuses every
+    share, so that commands pass Cmax only where D0 alone does. Here rows
+    stand in four blocks of 16 (b div 16): blocks 0 and 2 are weak with a small
+    fraction (w = 4 + b), which refuse every share and keep their residuals at
+    up to 127, and blocks 1 and 3 are weak with w = 128, the smallest fraction
+    that accepts, whose last passes spill half of D0 into neighbours that take
+    it. Every row is driving and takes one trim, TRIM_ROWS[b]. The trims 0 to
+    31 were placed one by one, the largest Cmax first (Cmax(1) for trim 0),
+    each in the free row whose pixels of lane 0 passed it at the most positions
+    in the model with every trim at 0 (at S = TRIMS_STAGGER); they all went to
+    blocks 1 and 3. The negative trims fill blocks 0 and 2 in order. check_trims
+    states what the case reaches."""
     commands = [(4, 0, 0, make_entry(GOOD, 0))]
     for b in range(64):
-        commands.append((3, b, 0, make_entry(WEAK, b - 32, 4 + b)))
+        fraction = 128 if (b // 16) % 2 else 4 + b
+        commands.append((3, b, 0, make_entry(WEAK, TRIM_ROWS[b], fraction)))
     return commands
 
 
+TRIMS_STAGGER = 1
+TRIM_ROWS = (-32, -31, -30, -29, -28, -27, -26, -25, -24, -23, -22, -21, -20, -19, -18, -17,
+             9, 5, 8, 14, 10, 7, 19, 12, 3, 17, 6, 4, 2, 1, 11, 0,
+             -16, -15, -14, -13, -12, -11, -10, -9, -8, -7, -6, -5, -4, -3, -2, -1,
+             29, 16, 13, 22, 20, 25, 23, 24, 21, 27, 26, 28, 31, 15, 30, 18)
+
+
+def check_trims(name, images, status, options):
+    """The trims case of the revision: every trim -32 to 31 on a driving
+    beamlet, a command above Cmax for each trim 1 to 31 and above Cmax(1) for a
+    trim of 0 or below in lane 0, and one above Cmax at position 0."""
+    above = set()
+    driven = set()
+    slots = model.schedule(options.stagger)
+    for image in images:
+        for row in range(model.ROWS):
+            residuals = [0] * model.POSITIONS
+            for slot in sorted((slot for slot in slots if slot.row == row), key=lambda slot: slot.cycle):
+                shares = [model.share(image[k][row], slot.pass_index, k, options.eco2) for k in range(model.POSITIONS)]
+                entries = status.row(slot.beam_row)
+                result = model.expose_row(shares, residuals, entries, slot.first, slot.last, options)
+                if not slot.last:
+                    residuals = result.residual
+                for k in range(model.LANE_POSITIONS):
+                    state, trim, _ = model.entry_fields(entries[k])
+                    if state in (GOOD, WEAK):
+                        driven.add(trim)
+                        if result.detail[k]["C1"] > (model.cmax(trim) if trim > 0 else model.cmax(1)):
+                            above.add((k, trim))
+    missing = sorted(set(range(-32, 32)) - driven)
+    missing += [trim for trim in range(1, 32) if not any((k, trim) in above for k in range(model.LANE_POSITIONS))]
+    if missing or not any(trim <= 0 for _, trim in above) or not any(k == 0 for k, _ in above):
+        raise AssertionError(f"{name}: trims not driven or not above Cmax in lane 0: {missing}, "
+                             f"position 0: {sorted(trim for k, trim in above if k == 0)}")
+    return above
+
+
 def dense_map():
     """Every position has a dead, a stuck-on and a weak beamlet, each in another row.
     The good fill and every dead and stuck-on entry carry a non-zero weak fraction,
@@ -144,6 +192,64 @@
     return [(2, b, k, status.entries[b][k]) for _, b, k, _ in picks]
 
 
+def eco1_map():
+    """ECO 1: weak beamlets at w = 127, which refuse every share, and at w = 128,
+    which accept, each with senders on both sides. They stand at the lane
+    boundaries, where the shares cross on the spill buses, at positions 0 and
+    63, and inside a lane. Dead senders spill positive shares and stuck-on
+    senders negative ones. Dead and stuck-on receivers with w below 128, and
+    weak ones with other fractions and trims, show that only the weak state and
+    w[7] decide. The good fill carries a fraction below 128 too. More dead
+    senders beside good receivers give commands above Cmax and losses above
+    127 before the last pass, in lane 3 too, where the revision's runs have no
+    other case (the mixed case does not run there)."""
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
+        # Dead senders at every odd position, each between good receivers.
+        58: {k: dead for k in range(1, 64, 4)},
+        62: {k: dead for k in range(3, 64, 4)},
+    }
+    # A pixel meets beamlet rows b, b + 16, b + 32 and b + 48 in its four passes. Around 52 the
+    # senders are dead in all four rows of the chains b = 2 to 5, whose dose piles up in their
+    # residuals; 52 itself is dead in three rows of each chain and good (trim 0) in the fourth,
+    # a different pass in each chain, so that in one chain its last pass in time is good and takes
+    # its own residual and four full spills: a command above the Cmax of every positive trim.
+    # A sender at 57, dead in the rows 6 + 16p, has a loss above 127 before its last pass.
+    for chain in range(4):
+        for p in range(4):
+            row = rows.setdefault(2 + chain + 16 * p, {})
+            for k in (50, 51, 53, 54):
+                row[k] = dead
+            if p != chain:
+                row[52] = dead
+    for p in range(4):
+        rows.setdefault(6 + 16 * p, {})[57] = dead
+    commands = [(4, 0, 0, make_entry(GOOD, 0, 0x35))]
+    for b in sorted(rows):
+        for k, entry in sorted(rows[b].items()):
+            commands.append((1, b, k, entry))
+    return commands
+
+
 # SPILL ACCEPTANCE WINDOWS
 # Windows that a run exposes after the case's own, in this order, each with
 # one of the case's images and its CTRL.REFUSE_SPILL setting (a Refusal). A
@@ -171,11 +277,19 @@
               ((1, set_at(230)), (0, REFUSED), (2, cleared_at(162)))),
     "stagger1": (1, edge_map, (heavy_image(11), random_image(12)), ((1, REFUSED), (0, REFUSED))),
     "stagger8": (8, edge_map, (heavy_image(11), random_image(12)), ((0, REFUSED),)),
-    "trims": (3, trim_map, (heavy_image(21), random_image(22)), ()),
+    "trims": (TRIMS_STAGGER, trim_map, (heavy_image(21), random_image(22)), ()),
     "dense": (5, dense_map, (heavy_image(41), random_image(42)),
               ((0, set_at(59)), (1, cleared_at(193)))),
 }
 
+# Cases of the ECOs, made only with the ECO's option. ECO 1's windows refuse every share
+# throughout, on top of its own refusal; its weak beamlets stand too far apart in lane 0
+# for a change within a window to show at the row (the cases above have such changes,
+# and the revision makes them again with ECO 1).
+ECO_CASES = {
+    "eco1": (6, eco1_map, (heavy_image(51), random_image(52)), ((1, REFUSED), (0, REFUSED))),
+}
+
 
 def hex_line(value, digits):
     return f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n"
@@ -270,7 +384,7 @@
 
 
 def build_case(name, options, files, report):
-    stagger, map_of, images, windows = CASES[name]
+    stagger, map_of, images, windows = CASES[name] if name in CASES else ECO_CASES[name]
     options = model.Options(stagger=stagger, spill_reach=options.spill_reach,
                             eco1=options.eco1, eco2=options.eco2)
     commands = order_writes(map_of())
@@ -280,6 +394,10 @@
     commands += readbacks(status, commands)
     results = [model.expose_tile(image, status, options) for image in images]
     check_refusals(name, images, status, options, windows)
+    if name == "trims":
+        above = check_trims(name, images, status, options)
+        report.append(f"{name}: commands above Cmax at {len(above)} pairs of position and trim in lane 0, at position 0 "
+                      f"for trims {sorted(trim for k, trim in above if k == 0)}")
     refused = [model.expose_tile(images[image], status, options, refusal) for image, refusal in windows]
 
     probe = probe_position(results)
@@ -370,7 +488,8 @@
 def generate(options):
     files = {}
     report = []
-    for name in CASES:
+    names = list(CASES) + [name for name in ECO_CASES if getattr(options, name)]
+    for name in names:
         images = build_case(name, options, files, report)
         if name == "mixed":
             files["tags_script.hex"] = "".join(tags_script(images))
