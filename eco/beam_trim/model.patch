--- a/model/spot_model.py
+++ b/model/spot_model.py
@@ -23,6 +23,20 @@
     return max(-8, min(7, value))
 
 
+def trims_of(word):
+    """BEAM_TRIM's signed 4-bit trim of each beam."""
+    return [signed(word >> (4 * b), 4) for b in range(BEAMS)]
+
+
+def word_of(trims):
+    return sum((t & 15) << (4 * b) for b, t in enumerate(trims))
+
+
+def merge_bytes(word, data, strobes):
+    mask = sum(0xFF << (8 * k) for k in range(4) if strobes >> k & 1)
+    return (word & ~mask | data & mask) & 0xFFFFFFFF
+
+
 def mesh_row(line):
     line &= 0x7FFF
     if line >> 8 <= LAST_ROW:
@@ -42,11 +56,11 @@
     return values
 
 
-def position(columns, x):
+def position(columns, x, trim=0):
     c = x >> 8
     slope = columns[c + 1] - columns[c]
     offset = columns[c] * 256 + (x - 256 * c) * slope
-    return 256 * x + (offset >> 8)
+    return 256 * x + (offset >> 8) + 16 * trim
 
 
 class Rule:
@@ -76,7 +90,7 @@
     return 0
 
 
-def print_line(mesh, line, bitmap, residues_up, rule=None):
+def print_line(mesh, line, bitmap, residues_up, rule=None, trim=0):
     """One beam's line: 2,048 lane groups and the 8,192 residues."""
     rule = rule or Rule()
     columns = column_values(mesh, line)
@@ -85,7 +99,7 @@
     e_left = 0
     group = 0
     for x in range(LINE_PIXELS):
-        p = position(columns, x)
+        p = position(columns, x, trim)
         code, e_left = dither_pixel(p & 255, residues_up[x], e_left, rule)
         residues[x] = e_left
         group |= ((line_bit(bitmap, p >> 8) << 4) | code) << (5 * (x & 3))
@@ -96,24 +110,39 @@
 
 
 class Engine:
-    """Sweep state: the sweep index and beam 7's residues."""
+    """Sweep state: the sweep index, beam 7's residues, BEAM_TRIM and the beams' copies of it."""
 
     def __init__(self, mesh, line_start, rule=None):
         self.mesh = mesh
         self.line_start = line_start
         self.rule = rule or Rule()
+        self.trim_register = 0
+        self.copies = [0] * BEAMS
         self.restart()
 
+    # rising RUN
     def restart(self):
         self.sweep = 0
         self.stored = [0] * LINE_PIXELS
 
-    def run_sweep(self, bitmaps):
+    def core_reset(self):
+        self.restart()
+        self.copies = [0] * BEAMS
+
+    def register_reset(self):
+        self.trim_register = 0
+
+    def write_trim(self, data, strobes=0xF):
+        self.trim_register = merge_bytes(self.trim_register, data, strobes)
+
+    def run_sweep(self, bitmaps, copies=None):
+        """copies overrides what the beams take at their starts, for a write that falls between them."""
+        self.copies = list(copies) if copies is not None else trims_of(self.trim_register)
         lanes = []
         residues_up = self.stored
         for b, bitmap in enumerate(bitmaps):
             line = (self.line_start + 8 * self.sweep + b) & 0x7FFF
-            groups, residues_up = print_line(self.mesh, line, bitmap, residues_up, self.rule)
+            groups, residues_up = print_line(self.mesh, line, bitmap, residues_up, self.rule, self.copies[b])
             lanes.append(groups)
         self.stored = residues_up
         self.sweep += 1
@@ -225,6 +254,55 @@
     engine.restart()
     check("zero residues after restart", engine.run_sweep(bitmaps) == first, True, failures)
 
+    # trim register fields and strobes
+    check("trims of 0x7f18e08a", trims_of(0x7F18E08A), [-6, -8, 0, -2, -8, 1, -1, 7], failures)
+    check("word of trims", word_of([-6, -8, 0, -2, -8, 1, -1, 7]), 0x7F18E08A, failures)
+    check("byte 2 alone", merge_bytes(0x11223344, 0xAABBCCDD, 0b0100), 0x11BB3344, failures)
+    check("no strobe", merge_bytes(0x11223344, 0xAABBCCDD, 0), 0x11223344, failures)
+
+    # a trim moves the position by t/16 pixel
+    columns = [0] * MESH_COLUMNS
+    check("P at x 5, trim 1", position(columns, 5, 1), 5 * 256 + 16, failures)
+    check("P at x 0, trim -8", position(columns, 0, -8), -128, failures)
+    flat = flat_mesh(0)
+    groups, residues = print_line(flat, 0, ones, [0] * LINE_PIXELS, rule, 3)
+    check("flat line at trim 3", [pixel(groups, x) for x in (0, 4095, 8191)], [(1, 3)] * 3, failures)
+    check("no residue at trim 3", set(residues), {0}, failures)
+    groups, _ = print_line(flat, 0, ones, [0] * LINE_PIXELS, rule, -1)
+    check("trim -1 moves pixel 0 before the line", [pixel(groups, x) for x in (0, 1)], [(0, 15), (1, 15)], failures)
+
+    # the last pixel at 8,191 + 176/256 moves past the line at trim 5 and not at trim 4
+    ends = flat_mesh(176)
+    for trim, bit in ((4, 1), (5, 0)):
+        groups, _ = print_line(ends, 0, ones, [0] * LINE_PIXELS, rule, trim)
+        check(f"last bit at trim {trim}", pixel(groups, LINE_PIXELS - 1)[0], bit, failures)
+
+    # a trim acts as 16 t added to every node of both rows
+    _, above = print_line(mesh, 2, bitmaps[1], [0] * LINE_PIXELS, rule)
+    for trim in (-8, -1, 1, 7):
+        moved = [(signed(node, 16) + 16 * trim) & 0xFFFF for node in mesh]
+        trimmed, trimmed_residues = print_line(mesh, 3, bitmaps[2], above, rule, trim)
+        shifted, shifted_residues = print_line(moved, 3, bitmaps[2], above, rule)
+        check(f"trim {trim} as a mesh offset", (trimmed, trimmed_residues) == (shifted, shifted_residues), True,
+              failures)
+
+    # each sweep takes BEAM_TRIM at its start; a write changes the next sweep
+    engine = Engine(mesh, 5, rule)
+    engine.write_trim(0x00000010)
+    first = engine.run_sweep(bitmaps)
+    engine.write_trim(0x00000000, 0b0001)
+    second = engine.run_sweep(bitmaps)
+    residues = [0] * LINE_PIXELS
+    for b in range(BEAMS):
+        groups, residues = print_line(mesh, 5 + b, bitmaps[b], residues, rule, 1 if b == 1 else 0)
+        check(f"trimmed sweep 0 beam {b}", groups == first[b], True, failures)
+    for b in range(BEAMS):
+        groups, residues = print_line(mesh, 13 + b, bitmaps[b], residues, rule)
+        check(f"untrimmed sweep 1 beam {b}", groups == second[b], True, failures)
+    check("trim 1 on beam 1 changes it", first[1] == Engine(mesh, 5, rule).run_sweep(bitmaps)[1], False, failures)
+    engine.register_reset()
+    check("register reset clears BEAM_TRIM", engine.trim_register, 0, failures)
+
     # a hand-worked start of line: f 128 from a slope of 1/256 per pixel
     mesh = flat_mesh(0)
     mesh[1] = 256
