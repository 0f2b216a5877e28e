--- a/model/pectolite_model.py
+++ b/model/pectolite_model.py
@@ -352,6 +352,7 @@
     def reset_datapath(self):
         self.offsets = [0] * PENS
         self.published = []
+        self.first_usable = 0
 
     def write(self, address, data):
         configurable = not self.enable
@@ -369,17 +370,21 @@
             self.codes[address - ADDRESS_CODE] = data & 0x3F
         elif ADDRESS_OFFSET <= address < ADDRESS_OFFSET + PENS:
             self.offsets[address - ADDRESS_OFFSET] = data & 0x3FFF
+            self.first_usable = len(self.published)
 
+    # The peaks and whether they come from a report published since the
+    # last reset or OFFSET write, which the loop update needs
     def peaks_at(self, start):
-        peaks = [0] * PENS
-        for publication in self.published:
+        peaks, fresh = [0] * PENS, False
+        for number, publication in enumerate(self.published):
             elapsed = start - publication.frame.last
             if PUBLISH_EARLIEST <= elapsed <= PUBLISH_LATEST:
                 raise ValueError(f"frame at word {start} starts while the reports of the frame "
                                  f"ending at word {publication.frame.last} may be published")
             if elapsed > PUBLISH_LATEST:
                 peaks = [report.x_peak for report in publication.reports]
-        return peaks
+                fresh = number >= self.first_usable
+        return peaks, fresh
 
     def run(self, words):
         words = np.asarray(words, dtype=np.int64)
@@ -395,7 +400,7 @@
         # an invalid frame leaves no trace, so it is not accumulated here
         if not frame.valid:
             return
-        peaks = self.peaks_at(frame.start)
+        peaks, fresh = self.peaks_at(frame.start)
         whole_chips = [offset >> 8 for offset in self.offsets]
         words = slice(frame.start, frame.start + FRAME_WORDS)
         samples_a = lane_a[words].reshape(CHIPS, AXIS_ELECTRODES)
@@ -404,7 +409,7 @@
         acc = correlate(samples_a, samples_b, self.codes)
         early, late = early_late_sums(samples_a, self.codes, peaks, whole_chips)
 
-        if self.track:
+        if self.track and fresh:
             self.offsets = loop_update(early, late, whole_chips, self.offsets, self.gain)
         matrix = build_matrix(self.codes, self.offsets)
         inversion = invert(matrix, self.pivot_floor)
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -134,7 +134,9 @@
             f"and {fractional[-1]} have fractional offsets, pens {' and '.join(late)} also a "
             f"whole chip, all preset, and tracking runs with the reset settings. Pens 6 and 7 "
             f"overlap on both axes so that their sum saturates the 12-bit samples, and pen 0 "
-            f"lies next to X electrode 0, where every pen tracks in the first two frames.")
+            f"lies next to X electrode 0, which every pen's peak holds in the first two frames. "
+            f"Those frames leave the preset offsets as they are, and tracking starts in frame 2 "
+            f"on the peaks of frame 0.")
     return Case("workload", note,
                 register_writes(offsets=offsets), regular_stream(frames), clipped)
 
@@ -332,8 +334,8 @@
             f"The marker at word {misplaced:,} is misplaced and aborts the first frame, and "
             f"the one due at word {misplaced + FRAME_WORDS:,} is missing, so that frame is "
             f"accumulated but not reported. The frames starting at words {misplaced:,} and "
-            f"{misplaced + 2 * FRAME_WORDS:,} are reported, and the second tracks on the X "
-            f"peaks of the first. Lane B has markers at words 0 and {FRAME_WORDS:,}, then a "
+            f"{misplaced + 2 * FRAME_WORDS:,} are reported. The first leaves the offsets at 0, "
+            f"and the second tracks on the X peaks of the first. Lane B has markers at words 0 and {FRAME_WORDS:,}, then a "
             f"misplaced one at word {lane_b_restart:,} inside the invalid frame, and the next "
             f"{FRAME_WORDS:,} words later, so both receivers report a marker error and the "
             f"reported frames are the same.")
--- a/model/make_tracker_cases.py
+++ b/model/make_tracker_cases.py
@@ -121,6 +121,11 @@
                 "the first two frames after the reset do not track on electrode 0")
     fail_unless(all(all(publication.inversion.valid) for publication in after.published[:2]), name,
                 "the first two frames after the reset have invalid pens")
+    fail_unless(not any(report.offset for publication in after.published[:2]
+                        for report in publication.reports), name,
+                "the first two frames after the reset move an offset")
+    fail_unless(any(report.offset for report in after.published[2].reports), name,
+                "the third frame after the reset does not track")
     return Case(name, note, writes, words, shown + after.published, reset_word, len(shown), clipped)
 
 
@@ -200,7 +205,7 @@
         (64.1, 40.1, 680, 160),
         (40.0, 60.2, 580, 32),
         (41.0, 118.4, 600, 180),
-        (42.0, 29.9, 620, 64),
+        (41.0, 29.9, 620, 64),
         (20.2, 80.3, 600, 100),
         (85.4, 3.2, 650, 0),
         (100.6, 47.7, 700, 150),
@@ -265,7 +270,8 @@
         f"and the next accumulates, and the stream goes on to the next frame marker. The "
         f"{count_words(FRAMES_AFTER)} frames after the reset must match a model that starts at "
         f"that marker with every offset at 0 and every peak at electrode 0. The first two of "
-        f"them track on electrode 0 and the third on the peaks of the first.", 0)
+        f"them leave every offset at 0, since their peaks come from no report, and the third "
+        f"tracks on the peaks of the first.", 0)
     text = f"""Tracker cases
 =============
 
