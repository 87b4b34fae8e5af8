--- a/model/path_selector_model.py
+++ b/model/path_selector_model.py
@@ -60,6 +60,8 @@
 PATH_STATUS = 0x080
 PATH_DELAY = 0x0C0
 
+STATUS_OVERRUN = 0x8000
+
 REGISTER_RESET = {
     CONTROL: 0x0001,
     WTR_LOW: 0x9F00,
@@ -698,6 +700,9 @@
         self.registers = dict(REGISTER_RESET)
         self.path_control = [0] * PATHS
         self.overruns = [0] * 2 * LANES
+        self.overrun_sticky = False
+        self.overrun_in_tick = False
+        self.held = set()
         self.receivers = (Receiver(watched), Receiver(watched))
         self.paths = [PathState(path) for path in range(PATHS)]
         self.line_defect = [False, False]
@@ -720,7 +725,9 @@
         )
 
     def write_register(self, address, value):
-        if address in REGISTER_MASK:
+        if address == STATUS and value & STATUS_OVERRUN:
+            self.overrun_sticky = False
+        elif address in REGISTER_MASK:
             self.registers[address] = value & REGISTER_MASK[address]
         elif PATH_CONTROL <= address < PATH_CONTROL + PATHS:
             self.path_control[address - PATH_CONTROL] = value & 0x3
@@ -732,7 +739,8 @@
             return self.registers[address]
         if address == STATUS:
             return (1 | self.line_defect[COPY_A] << 1 | self.line_defect[COPY_B] << 2
-                    | self.receivers[COPY_A].located << 3 | self.receivers[COPY_B].located << 4)
+                    | self.receivers[COPY_A].located << 3 | self.receivers[COPY_B].located << 4
+                    | self.overrun_sticky << 15)
         if OVERRUN_COUNT <= address < OVERRUN_COUNT + 2 * LANES:
             bank = address - OVERRUN_COUNT
             value = self.overruns[bank]
@@ -764,9 +772,18 @@
         for a, b in zip_longest(a_stream, b_stream):
             self.tick(a, b)
 
-    def tick(self, a=None, b=None):
+    # writes are register writes taken in this tick; an overrun in the tick of a write that clears the
+    # sticky overrun bit sets it again, so that no overrun is lost
+    def tick(self, a=None, b=None, writes=()):
         touched = set()
         j1_writes = []
+        clear = False
+        for address, value in writes:
+            if address == STATUS:
+                clear = clear or bool(value & STATUS_OVERRUN)
+            else:
+                self.write_register(address, value)
+        self.overrun_in_tick = False
 
         for copy, cycle in ((COPY_A, a), (COPY_B, b)):
             if cycle is None:
@@ -810,6 +827,7 @@
             self._guard(path)
             self._drain(path)
 
+        self.overrun_sticky = self.overrun_in_tick or (self.overrun_sticky and not clear)
         self.ticks += 1
         if self.ticks % self.frame_ticks == 0:
             self._judge()
@@ -874,6 +892,7 @@
     def _overrun(self, path, copy):
         bank = LANES * copy + path.path % LANES
         self.overruns[bank] = min(0xFFFF, self.overruns[bank] + 1)
+        self.overrun_in_tick = True
         path.joined[copy] = False
         path.limit[copy] = path.read[copy]
         self._out_of_reach(path, 1 - path.active)
@@ -973,7 +992,10 @@
 
     # egress
 
+    # a held path stands for one that the pick does not reach, as when the ingress outruns the egress
     def _drain(self, path):
+        if path.path in self.held:
+            return
         while True:
             active = path.active
             other = 1 - active
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -7,7 +7,7 @@
 
 from path_selector_model import (  # noqa: E402
     COPY_A, COPY_B, I_BITS, NDF_ENABLED_BITS, OVERRUN_COUNT, PATH_CONTROL, PATH_DELAY,
-    PATH_STATUS, POINTER_AIS, POINTER_LOP, POINTER_NORMAL, CONTROL, WTR_HIGH, WTR_LOW,
+    PATH_STATUS, POINTER_AIS, POINTER_LOP, POINTER_NORMAL, CONTROL, STATUS, STATUS_OVERRUN, WTR_HIGH, WTR_LOW,
     ConditionMonitor, FrameGenerator, Packer, PathSelectorModel, PathSource,
     PointerInterpreter, Receiver, Settings, choose, egress_spes, ingress_stream,
     payload_byte, pointer_bytes,
@@ -664,6 +664,59 @@
     assert assert_in_order(words[end:], generator_b.sources[0].sent)[0] == 11
 
 
+def run_until_overrun(model, a, b, start, stop):
+    for tick in range(start, stop):
+        model.tick(a[tick], b[tick])
+        if any(model.overruns):
+            return tick
+    raise AssertionError("no overrun")
+
+
+# the copy that leads by 20 words overruns first once the egress of its path is held, as the
+# other copy holds the next word and the guard does not act
+def held_overrun(bank):
+    copy, lane = divmod(bank, 4)
+    offsets = (0, 80) if copy == COPY_A else (80, 0)
+    _, _, a, b = streams(11, offsets_a=offsets[0], offsets_b=offsets[1])
+    model = PathSelectorModel(watched=(lane,))
+    run_frames(model, a, b, 0, 10)
+    model.held.add(lane)
+    return model, a, b
+
+
+@pytest.mark.parametrize("bank", range(8))
+def test_overrun_sets_sticky_bit(bank):
+    model, a, b = held_overrun(bank)
+    assert model.read_register(STATUS) & STATUS_OVERRUN == 0
+
+    # the leading copy holds 20 words at the end of frame 9 and 2 bytes of word 131 of its SPE; the
+    # 66th word after them is the SPE's last, closed on row 2, column group 89 of frame 10, when 85
+    # words are held
+    tick = run_until_overrun(model, a, b, 10 * FRAME, 11 * FRAME)
+    assert tick == 10 * FRAME + 2 * 1080 + 89 * 12
+    counts = [model.read_register(OVERRUN_COUNT + other) for other in range(8)]
+    assert counts == [int(other == bank) for other in range(8)]
+    for value in (0x0000, 0x0000, 0x7FFF):
+        assert model.read_register(STATUS) & STATUS_OVERRUN
+        model.write_register(STATUS, value)
+    assert model.read_register(STATUS) & STATUS_OVERRUN
+    model.write_register(STATUS, STATUS_OVERRUN)
+    assert model.read_register(STATUS) & STATUS_OVERRUN == 0
+
+
+@pytest.mark.parametrize("late", [0, 1], ids=["same_tick", "next_tick"])
+def test_overrun_in_tick_of_clearing_write(late):
+    model, a, b = held_overrun(0)
+    tick = run_until_overrun(model, a, b, 10 * FRAME, 11 * FRAME)
+
+    # the clearing write in the tick of the overrun leaves the bit set, one a tick later clears it
+    model, a, b = held_overrun(0)
+    model.run(a[10 * FRAME:tick + late], b[10 * FRAME:tick + late])
+    model.tick(a[tick + late], b[tick + late], writes=[(STATUS, STATUS_OVERRUN)])
+    assert bool(model.read_register(STATUS) & STATUS_OVERRUN) == (late == 0)
+    assert model.read_register(OVERRUN_COUNT) == 1
+
+
 @pytest.mark.parametrize("copy", [COPY_A, COPY_B], ids=["a", "b"])
 def test_single_b3_error_keeps_pairing(copy):
     errors = {0: {(11, 87): 0x01}}
