--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -282,11 +282,39 @@
               ((0, set_at(59)), (1, cleared_at(193)))),
 }
 
+def eco2_image():
+    """ECO 2: every remainder 0 to 3 at positions of every k mod 4. Pixel (u, k)
+    takes remainder (u + k // 4) mod 4, so each position sees each remainder 16
+    times, with quotients over 0 to 63 (doses 0 to 255, both ends included)."""
+    return [[4 * ((7 * u + 3 * k) % 64) + (u + k // 4) % 4 for u in range(64)] for k in range(64)]
+
+
+def eco2_map():
+    """Good beamlets without trim, so that no pixel spills or keeps a residual
+    and every on-time is the pass's share itself."""
+    return [(4, 0, 0, make_entry(GOOD, 0, 0x5A))]
+
+
+def check_pixel_balance(name, images, results):
+    """Under eco2_map every on-time is the delivered dose, so each pixel's four
+    on-times add up to its dose."""
+    for image, result in zip(images, results):
+        delivered = [[0] * 64 for _ in range(64)]
+        for _, u, ontimes in result.rows:
+            for k, value in enumerate(ontimes):
+                delivered[k][u] += value
+        for k in range(64):
+            for u in range(64):
+                if delivered[k][u] != image[k][u]:
+                    raise AssertionError(f"{name}: pixel ({u}, {k}) takes {delivered[k][u]} of dose {image[k][u]}")
+
+
 # Cases of the ECOs, made only with the ECO's option. ECO 1's windows refuse every share
 # throughout, on top of its own refusal; its weak beamlets stand too far apart in lane 0
 # for a change within a window to show at the row (the cases above have such changes,
 # and the revision makes them again with ECO 1).
 ECO_CASES = {
+    "eco2": (7, eco2_map, (eco2_image(), random_image(62)), ()),
     "eco1": (6, eco1_map, (heavy_image(51), random_image(52)), ((1, REFUSED), (0, REFUSED))),
 }
 
@@ -393,6 +421,8 @@
         status.apply(command, b, k, entry)
     commands += readbacks(status, commands)
     results = [model.expose_tile(image, status, options) for image in images]
+    if name == "eco2":
+        check_pixel_balance(name, images, results)
     check_refusals(name, images, status, options, windows)
     if name == "trims":
         above = check_trims(name, images, status, options)
