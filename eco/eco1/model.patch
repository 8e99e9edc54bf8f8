--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,8 +10,8 @@
 
 from stc_model import (  # noqa: E402
     ADDRESS_CTRL, ADDRESS_ID, ADDRESS_ORBIT, ADDRESS_PARTITION, ADDRESS_RANGE,
-    ADDRESS_STATUS, ADDRESS_STEP, ADDRESS_SUM, ADDRESS_TABLE, CLASSES, CODE_ENERGIES,
-    Layout, MODULES, StcModel, module_objects,
+    ADDRESS_STATUS, ADDRESS_STEP, ADDRESS_SUM, ADDRESS_TABLE, ADDRESS_TRUNC_COUNT,
+    CLASSES, CODE_ENERGIES, Layout, MODULES, StcModel, module_objects,
 )
 
 LANES = 16
@@ -223,12 +223,14 @@
         if offset != offsets[module, bunch_class]:
             raise RuntimeError(f"{case.name}: sum {module}/{bunch_class} drifted")
 
-    # TRUNC_SEEN is read back only where it cannot depend on frames that were
-    # formed and then blanked, because the flag is defined by frames sent.
+    # TRUNC_SEEN and TRUNC_COUNT are read back only where they cannot depend
+    # on frames that were formed and then blanked, because both are defined by
+    # frames sent.
     reads = []
     model.update_enable = 0
     if case.post_status and (model.trunc_seen or quiet_windows(case, model, length)):
         reads.append((ADDRESS_STATUS, model.read(ADDRESS_STATUS)))
+        reads.append((ADDRESS_TRUNC_COUNT, model.read(ADDRESS_TRUNC_COUNT)))
     for address in case.post_extra:
         reads.append((address, model.read(address)))
     for address in model.sum_addresses():
@@ -945,6 +947,8 @@
     assert frames_of(model, outputs, 10)[1] == 1
     words, trunc = frames_of(model, outputs, 12)
     assert trunc == 0 and all(words)
+    # nine or more objects in the crossings of cycles 10, 14, 22 and 26
+    assert model.trunc_count == 4
 
 
 def check_no_bcr(case, model, outputs):
--- a/model/stc_model.py
+++ b/model/stc_model.py
@@ -10,12 +10,15 @@
 ESTIMATE_MAX = 0xFFFF
 DENSITY_MAX = 0xFFFF
 SUM_MASK = 0xFFFFFF
+TRUNC_COUNT_MAX = 0xFFFF
+VERSION = 2
 
 ADDRESS_ID = 0x0000
 ADDRESS_CTRL = 0x0004
 ADDRESS_STATUS = 0x0008
 ADDRESS_ORBIT = 0x000C
 ADDRESS_STEP = 0x0010
+ADDRESS_TRUNC_COUNT = 0x0014
 ADDRESS_RANGE = 0x0040
 ADDRESS_PARTITION = 0x0080
 ADDRESS_SUM = 0x0100
@@ -182,6 +185,16 @@
     return slots, len(nonempty) > SLOTS
 
 
+def next_trunc_count(count, frame, clear):
+    """TRUNC_COUNT after one core_clk edge. A frame counted at the edge of a
+    clearing write wins, so the count restarts at 1."""
+    if clear:
+        return 1 if frame else 0
+    if frame:
+        return min(count + 1, TRUNC_COUNT_MAX)
+    return count
+
+
 def pack_slots(slots):
     value = 0
     for index, item in enumerate(slots):
@@ -192,7 +205,10 @@
 class StcModel:
     """State after the hardware clear, configured over AHB, then run on one stream."""
 
-    def __init__(self, lanes=16):
+    def __init__(self, lanes=16, version=VERSION):
+        if version not in (1, 2):
+            raise ValueError("the interface has versions 1 and 2")
+        self.version = version
         self.layout = Layout(lanes)
         self.update_enable = 0
         self.orbit = 3564
@@ -206,6 +222,7 @@
         self.pointers = [0] * CLASSES
         self.phase_valid = False
         self.trunc_seen = False
+        self.trunc_count = 0
         self.crossings = []
         self.moves = []
         self.last_change = None
@@ -241,6 +258,8 @@
             self.orbit = data & 0xFFF
         elif address == ADDRESS_STEP:
             self.step = data & 0xFF
+        elif address == ADDRESS_TRUNC_COUNT and self.version >= 2:
+            self.trunc_count = 0
         elif ADDRESS_RANGE <= address < ADDRESS_PARTITION:
             self.ranges[(address - ADDRESS_RANGE) // 4] = data & 0x0FFF0FFF
         elif ADDRESS_PARTITION <= address < ADDRESS_SUM:
@@ -264,7 +283,7 @@
 
     def read(self, address):
         if address == ADDRESS_ID:
-            return 0x53540100 | self.layout.lanes
+            return 0x53540000 | (self.version << 8) | self.layout.lanes
         if address == ADDRESS_CTRL:
             return self.update_enable
         if address == ADDRESS_STATUS:
@@ -274,6 +293,8 @@
             return self.orbit
         if address == ADDRESS_STEP:
             return self.step
+        if address == ADDRESS_TRUNC_COUNT and self.version >= 2:
+            return self.trunc_count
         if ADDRESS_RANGE <= address < ADDRESS_PARTITION:
             return self.ranges[(address - ADDRESS_RANGE) // 4]
         if ADDRESS_PARTITION <= address < ADDRESS_SUM:
@@ -292,6 +313,10 @@
             return estimates[cell] | (estimates[cell + 1] << 16)
         raise ValueError(f"address {address:#06x} is not in the register map")
 
+    def core_reset(self):
+        """A core reset followed by its hardware clear."""
+        self.__init__(self.layout.lanes, self.version)
+
     def table_addresses(self):
         return [ADDRESS_TABLE + 0x400 * memory + 4 * word
                 for memory in range(self.layout.memories) for word in range(256)]
@@ -370,9 +395,11 @@
             crossing.bunch_class = self.bunch_class(bunch)
         return moves, crossings
 
-    def run(self, stream):
+    def run(self, stream, clears=()):
         """Run a stream of (fast_cmd, [mod0 .. mod3 lane codes]) and return the
-        per-cycle outputs (slot_data, slot_first, slot_trunc)."""
+        per-cycle outputs (slot_data, slot_first, slot_trunc). clears holds the
+        core_clk edges at which writes to TRUNC_COUNT are taken, edge n being
+        the one that starts cycle n."""
         if self.phase_valid:
             raise RuntimeError("the model runs one stream after the clear")
         length = len(stream)
@@ -435,4 +462,14 @@
 
         if any(trunc for _, _, trunc in outputs):
             self.trunc_seen = True
+
+        # a frame is counted at the edge that ends its first cycle
+        if self.version >= 2:
+            clears = set(clears)
+            last = max([length] + [edge for edge in clears])
+            count = self.trunc_count
+            for edge in range(1, last + 1):
+                frame = edge <= length and outputs[edge - 1][1] == 1 and outputs[edge - 1][2] == 1
+                count = next_trunc_count(count, frame, edge in clears)
+            self.trunc_count = count
         return outputs
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -9,7 +9,7 @@
 
 from gen_cases import input_line  # noqa: E402
 from stc_model import (  # noqa: E402
-    CODE_ENERGIES, Layout, Partition, StcModel, energy_code, module_objects,
+    CODE_ENERGIES, Layout, Partition, StcModel, energy_code, module_objects, next_trunc_count,
 )
 
 BOTH = pytest.mark.parametrize("lanes", (16, 24))
@@ -261,7 +261,7 @@
     # the last lane of beat 1 is the north-east cell of the last super-cell
     last_code = {16: 17, 24: 28}[lanes]
     assert outputs[19][0] == object_word(3, last_code, 8, 8, 0x40)
-    assert model.read(0x0000) == {16: 0x53540110, 24: 0x53540118}[lanes]
+    assert model.read(0x0000) == {16: 0x53540210, 24: 0x53540218}[lanes]
 
 
 @BOTH
@@ -277,3 +277,117 @@
     assert value & 0x7F == 0x01
     assert (value >> (7 * lanes)) & 0x7F == 0x02
     assert (value >> (28 * lanes - 7)) & 0x7F == 0x7F
+
+
+# TRUNC_COUNT (version 2)
+
+def truncating_stream(crossings, lanes=16, length=None):
+    """A BCR in cycle 0, then crossings of nine hot super-cells each from cycle 8."""
+    length = length or 8 + 2 * crossings + 12
+    stream = []
+    for cycle in range(length):
+        cells = idle(lanes)
+        if 8 <= cycle < 8 + 2 * crossings:
+            cells[0] = [0x10] * lanes
+            cells[1][0] = 0x10
+        stream.append((1 if cycle == 0 else 0, cells))
+    return stream
+
+
+def test_trunc_count_counts_each_frame_once():
+    # three truncated frames, with slot_first in cycles 18, 20 and 22
+    model = StcModel(16)
+    outputs = model.run(truncating_stream(3))
+    assert [cycle for cycle, output in enumerate(outputs) if output[1] and output[2]] == [18, 20, 22]
+    assert model.read(0x0014) == 3
+    assert model.read(0x0008) & 8
+
+
+def test_trunc_count_ignores_frames_without_trunc():
+    # eight objects fill the slots without truncation
+    model = StcModel(16)
+    stream = []
+    for cycle in range(30):
+        cells = idle()
+        if cycle in (8, 9):
+            cells[0] = [0x10] * 16
+        stream.append((1 if cycle == 0 else 0, cells))
+    outputs = model.run(stream)
+    assert outputs[18][1] == 1 and outputs[18][2] == 0
+    assert model.read(0x0014) == 0
+
+
+def test_trunc_count_holds_at_65535():
+    assert [next_trunc_count(count, True, False) for count in (0, 65533, 65534, 65535)] == \
+        [1, 65534, 65535, 65535]
+    assert next_trunc_count(65535, False, False) == 65535
+
+    # a count two frames short of the limit takes four more frames
+    model = StcModel(16)
+    model.trunc_count = 65533
+    model.run(truncating_stream(4))
+    assert model.read(0x0014) == 0xFFFF
+
+
+def test_trunc_count_write_clears_with_any_data():
+    for data in (0, 1, 0xFFFF, 0xFFFFFFFF, 0x5A5A0000):
+        model = StcModel(16)
+        model.trunc_count = 1234
+        model.write(0x0014, data)
+        assert model.read(0x0014) == 0
+
+
+def test_trunc_count_frame_wins_over_clear():
+    assert next_trunc_count(40, True, True) == 1
+    assert next_trunc_count(40, False, True) == 0
+    assert next_trunc_count(65535, True, True) == 1
+
+    # frames are counted at edges 19, 21 and 23
+    counts = {}
+    for edge in range(17, 26):
+        model = StcModel(16)
+        model.run(truncating_stream(3), clears=[edge])
+        counts[edge] = model.read(0x0014)
+    assert counts == {17: 3, 18: 3, 19: 3, 20: 2, 21: 2, 22: 1, 23: 1, 24: 0, 25: 0}
+
+
+def test_trunc_count_clear_after_the_stream():
+    model = StcModel(16)
+    model.run(truncating_stream(3), clears=[60])
+    assert model.read(0x0014) == 0
+
+
+def test_trunc_count_of_a_frame_cut_by_a_phase_move():
+    # a BCR that moves the phase in cycle 15 blanks cycles 19 to 32, so the
+    # frame of cycle 18 shows only its first cycle and still counts
+    model = StcModel(16)
+    stream = truncating_stream(2, length=60)
+    stream[15] = (1, stream[15][1])
+    outputs = model.run(stream)
+    assert outputs[18][1:] == (1, 1) and outputs[19] == (0, 0, 0)
+    assert [cycle for cycle, output in enumerate(outputs) if output[1]][:2] == [18, 33]
+    assert model.read(0x0014) == 1
+
+
+def test_core_reset_clears_trunc_count():
+    model = StcModel(16)
+    model.run(truncating_stream(5))
+    assert model.read(0x0014) == 5
+    model.core_reset()
+    assert model.read(0x0014) == 0
+    assert model.read(0x0008) == 0x5
+    model.run(truncating_stream(2))
+    assert model.read(0x0014) == 2
+
+
+@BOTH
+def test_versions(lanes):
+    assert StcModel(lanes).read(0x0000) == {16: 0x53540210, 24: 0x53540218}[lanes]
+    old = StcModel(lanes, version=1)
+    assert old.read(0x0000) == {16: 0x53540110, 24: 0x53540118}[lanes]
+    with pytest.raises(ValueError):
+        old.read(0x0014)
+    with pytest.raises(ValueError):
+        old.write(0x0014, 0)
+    old.run(truncating_stream(2, lanes))
+    assert old.trunc_count == 0 and old.trunc_seen
