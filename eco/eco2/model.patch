--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1134,6 +1134,8 @@
         assert outputs[move + BLANK_FIRST] == (0, 0, 0) and outputs[move + BLANK_LAST] == (0, 0, 0)
         assert outputs[move + BLANK_LAST + 1][1] == 1
         assert crossing_at(model, move + 8).bunch == 0
+    # the first BCR sets the phase and the later moves set PHASE_LOST
+    assert model.moves[0] < 130 and model.phase_lost
 
 
 def check_table_map(case, model, outputs):
--- a/model/stc_model.py
+++ b/model/stc_model.py
@@ -11,7 +11,7 @@
 DENSITY_MAX = 0xFFFF
 SUM_MASK = 0xFFFFFF
 TRUNC_COUNT_MAX = 0xFFFF
-VERSION = 2
+VERSION = 3
 
 ADDRESS_ID = 0x0000
 ADDRESS_CTRL = 0x0004
@@ -37,6 +37,10 @@
 BLANK_FIRST = 5
 BLANK_LAST = 18
 
+# A BCR at the pins in cycle c acts in cycle c + 2, so a phase move sets
+# PHASE_LOST at edge c + PHASE_LOST_EDGE.
+PHASE_LOST_EDGE = 3
+
 
 def code_energy(code):
     exponent = code >> 3
@@ -202,6 +206,16 @@
     return count
 
 
+def next_phase_lost(lost, move, clear):
+    """PHASE_LOST after one core_clk edge. A phase move at the edge of a
+    clearing write wins, so the bit stays 1."""
+    if move:
+        return True
+    if clear:
+        return False
+    return lost
+
+
 def pack_slots(slots):
     value = 0
     for index, item in enumerate(slots):
@@ -213,8 +227,8 @@
     """State after the hardware clear, configured over AHB, then run on one stream."""
 
     def __init__(self, lanes=16, version=VERSION):
-        if version not in (1, 2):
-            raise ValueError("the interface has versions 1 and 2")
+        if version not in (1, 2, 3):
+            raise ValueError("the interface has versions 1 to 3")
         self.version = version
         self.layout = Layout(lanes)
         self.update_enable = 0
@@ -230,6 +244,7 @@
         self.phase_valid = False
         self.trunc_seen = False
         self.trunc_count = 0
+        self.phase_lost = False
         self.crossings = []
         self.moves = []
         self.last_change = None
@@ -261,6 +276,8 @@
         elif address == ADDRESS_STATUS:
             if data & 8:
                 self.trunc_seen = False
+            if data & 0x10 and self.version >= 3:
+                self.phase_lost = False
         elif address == ADDRESS_ORBIT:
             self.orbit = data & 0xFFF
         elif address == ADDRESS_STEP:
@@ -295,7 +312,9 @@
             return self.update_enable
         if address == ADDRESS_STATUS:
             table_ready = self.update_enable == 0
-            return 1 | (self.phase_valid << 1) | (table_ready << 2) | (self.trunc_seen << 3)
+            lost = self.phase_lost and self.version >= 3
+            return (1 | (self.phase_valid << 1) | (table_ready << 2) | (self.trunc_seen << 3)
+                    | (lost << 4))
         if address == ADDRESS_ORBIT:
             return self.orbit
         if address == ADDRESS_STEP:
@@ -402,11 +421,12 @@
             crossing.bunch_class = self.bunch_class(bunch)
         return moves, crossings
 
-    def run(self, stream, clears=()):
+    def run(self, stream, clears=(), phase_clears=()):
         """Run a stream of (fast_cmd, [mod0 .. mod3 lane codes]) and return the
         per-cycle outputs (slot_data, slot_first, slot_trunc). clears holds the
         core_clk edges at which writes to TRUNC_COUNT are taken, edge n being
-        the one that starts cycle n."""
+        the one that starts cycle n, and phase_clears those of writes of 1 to
+        STATUS.PHASE_LOST."""
         if self.phase_valid:
             raise RuntimeError("the model runs one stream after the clear")
         length = len(stream)
@@ -479,4 +499,14 @@
                 frame = edge <= length and outputs[edge - 1][1] == 1 and outputs[edge - 1][2] == 1
                 count = next_trunc_count(count, frame, edge in clears)
             self.trunc_count = count
+
+        # every phase move after the first sets PHASE_LOST
+        if self.version >= 3:
+            sets = {move + PHASE_LOST_EDGE for move in moves[1:]}
+            phase_clears = set(phase_clears)
+            last = max([length] + list(sets) + list(phase_clears))
+            lost = self.phase_lost
+            for edge in range(1, last + 1):
+                lost = next_phase_lost(lost, edge in sets, edge in phase_clears)
+            self.phase_lost = lost
         return outputs
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -9,7 +9,8 @@
 
 from gen_cases import input_line  # noqa: E402
 from stc_model import (  # noqa: E402
-    CODE_ENERGIES, Layout, Partition, StcModel, energy_code, module_objects, next_trunc_count,
+    CODE_ENERGIES, Layout, Partition, StcModel, energy_code, module_objects, next_phase_lost,
+    next_trunc_count,
 )
 
 BOTH = pytest.mark.parametrize("lanes", (16, 24))
@@ -276,7 +277,7 @@
     # the last lane of beat 1 is the north-east cell of the last super-cell
     last_code = {16: 17, 24: 28}[lanes]
     assert outputs[20][0] == object_word(3, last_code, 8, 8, 0x40)
-    assert model.read(0x0000) == {16: 0x53540210, 24: 0x53540218}[lanes]
+    assert model.read(0x0000) == {16: 0x53540310, 24: 0x53540318}[lanes]
 
 
 @BOTH
@@ -397,7 +398,8 @@
 
 @BOTH
 def test_versions(lanes):
-    assert StcModel(lanes).read(0x0000) == {16: 0x53540210, 24: 0x53540218}[lanes]
+    assert StcModel(lanes).read(0x0000) == {16: 0x53540310, 24: 0x53540318}[lanes]
+    assert StcModel(lanes, version=2).read(0x0000) == {16: 0x53540210, 24: 0x53540218}[lanes]
     old = StcModel(lanes, version=1)
     assert old.read(0x0000) == {16: 0x53540110, 24: 0x53540118}[lanes]
     with pytest.raises(ValueError):
@@ -406,3 +408,86 @@
         old.write(0x0014, 0)
     old.run(truncating_stream(2, lanes))
     assert old.trunc_count == 0 and old.trunc_seen
+
+
+# PHASE_LOST (version 3)
+
+def bcr_stream(bcrs, length=80, lanes=16):
+    return [(1 if cycle in bcrs else 0, idle(lanes)) for cycle in range(length)]
+
+
+@BOTH
+def test_phase_lost_not_set_by_the_first_bcr(lanes):
+    model = StcModel(lanes)
+    model.run(bcr_stream({3}, lanes=lanes))
+    assert model.read(0x0008) == 0x7
+
+
+def test_phase_lost_not_set_by_in_phase_bcrs():
+    # 10, 20 and 36 cycles after the first: all in phase
+    model = StcModel(16)
+    model.run(bcr_stream({4, 14, 24, 40}))
+    assert model.moves == [4]
+    assert model.read(0x0008) == 0x7
+
+
+@BOTH
+def test_phase_lost_set_by_a_phase_move(lanes):
+    model = StcModel(lanes)
+    model.run(bcr_stream({4, 13}, lanes=lanes))
+    assert model.moves == [4, 13]
+    assert model.read(0x0008) == 0x17
+
+
+def test_phase_lost_write_one_clears_and_zero_keeps():
+    model = StcModel(16)
+    model.run(bcr_stream({4, 13}))
+    for data in (0, 0x8, 0xFFFFFFEF):
+        model.write(0x0008, data)
+        assert model.read(0x0008) & 0x10
+    model.write(0x0008, 0x10)
+    assert model.read(0x0008) == 0x7
+
+
+def test_phase_lost_move_wins_over_clear():
+    assert next_phase_lost(False, True, True)
+    assert next_phase_lost(True, True, True)
+    assert not next_phase_lost(True, False, True)
+    assert next_phase_lost(True, False, False)
+    assert not next_phase_lost(False, False, False)
+
+    # the BCR at the pins in cycle 13 sets the bit at edge 16
+    lost = {}
+    for edge in range(13, 20):
+        model = StcModel(16)
+        model.run(bcr_stream({4, 13}), phase_clears=[edge])
+        lost[edge] = bool(model.read(0x0008) & 0x10)
+    assert lost == {13: True, 14: True, 15: True, 16: True, 17: False, 18: False, 19: False}
+
+
+def test_phase_lost_sets_again_after_a_clear():
+    # moves in cycles 4, 13 and 22, cleared at edge 18 between the two sets
+    model = StcModel(16)
+    model.run(bcr_stream({4, 13, 22}), phase_clears=[18])
+    assert model.read(0x0008) & 0x10
+    model = StcModel(16)
+    model.run(bcr_stream({4, 13, 22}), phase_clears=[18, 40])
+    assert not model.read(0x0008) & 0x10
+
+
+def test_core_reset_clears_phase_lost():
+    model = StcModel(16)
+    model.run(bcr_stream({4, 13}))
+    assert model.read(0x0008) & 0x10
+    model.core_reset()
+    assert model.read(0x0008) == 0x5
+    model.run(bcr_stream({7}))
+    assert model.read(0x0008) == 0x7
+
+
+def test_version_2_has_no_phase_lost():
+    model = StcModel(16, version=2)
+    model.run(bcr_stream({4, 13}))
+    assert model.read(0x0008) == 0x7
+    model.write(0x0008, 0x10)
+    assert model.read(0x0008) == 0x7
