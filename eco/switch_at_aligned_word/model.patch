--- a/model/path_selector_model.py
+++ b/model/path_selector_model.py
@@ -991,10 +991,11 @@
                     path.limit[active] = path.read[active]
                     continue
 
-                # a pending copy that has not joined yet is taken once it joins
-                if word.first and path.pending == other and other_waited and path.joined[other]:
-                    if not path.banks[other][path.read[other]].first:
-                        raise ModelError(f"path {path.path}: switch off an SPE start")
+                # within reach the pending copy is taken at the next word that both hold, and one that has not
+                # joined yet once it joins
+                if path.pending == other and other_waited and path.joined[other]:
+                    if path.banks[other][path.read[other]].first != word.first:
+                        raise ModelError(f"path {path.path}: copies out of step at a switch")
                     path.active = other
                     continue
                 self._send(path, active, word, fill=False)
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -380,6 +380,13 @@
     return [index for index in range(1, len(words)) if words[index].copy != words[index - 1].copy]
 
 
+# a switch within reach takes the first word sent after the judgment that selects the other copy, inside an SPE
+def switch_ticks(words, changes):
+    for index in changes:
+        assert not words[index].spe_start
+    return [(words[index - 1].tick, words[index].tick) for index in changes]
+
+
 def b3_bytes(path, count):
     values = [0]
     for spe in range(count):
@@ -434,13 +441,83 @@
     model.run(a[13 * FRAME:], b[13 * FRAME:])
     assert model.read_register(PATH_STATUS + 0) & 0x3 == 0b00
 
+    # the commands are judged at the ends of frames 10 and 13, where a's SPE is at byte 522, and each
+    # switch takes the next word that both copies hold
     words = model.paths[0].egress
     changes = copy_changes(words)
     assert len(changes) == 2
-    assert all(words[index].spe_start for index in changes)
+    for (before, after), judged in zip(switch_ticks(words, changes), (11 * FRAME, 14 * FRAME)):
+        assert before < judged <= after
     assert assert_hitless(words, generator_a.sources[0].sent) == (2, 13)
 
 
+def test_revertive_switch_at_aligned_word():
+    generator_a, _, a, b = streams(16, delay_b=960)
+    model = PathSelectorModel(watched=(0,))
+    model.write_register(WTR_LOW, 2)
+    model.write_register(WTR_HIGH, 0)
+    commands = {0: [(PATH_CONTROL, 2)], 10: [(PATH_CONTROL, 0)]}
+    history = run_frames(model, a, b, 0, 16, commands=commands)
+
+    # b is taken as soon as it joins, in frame 9. The force ends at the judgment at the end of
+    # frame 10, which counts the first clean frame of a, and the second, at the end of frame 11,
+    # selects a again, which is taken at the next word that both copies hold.
+    assert [status & 0x2F for status, _ in history[9:13]] == [0b001111, 0b101111, 0b001101, 0b001100]
+    words = model.paths[0].egress
+    changes = copy_changes(words)
+    assert [words[index].copy for index in changes] == [COPY_B, COPY_A]
+    before, after = switch_ticks(words, changes)[1]
+    assert before < 12 * FRAME <= after
+    assert assert_hitless(words, generator_a.sources[0].sent) == (2, 13)
+
+
+def test_fill_after_failure_in_spe_of_switch():
+    # b, 20 words behind, is forced at the end of frame 10 and taken at the next word, in the middle
+    # of the SPE. Its line then fails 3,000 ticks later, in the same SPE, and the rest of that SPE is
+    # fill paced by a, which becomes active at its next J1.
+    failure = 11 * FRAME + 3000
+    generator_a, generator_b, a, b = streams(14, delay_b=960, defect_b=[(failure, 14 * FRAME)])
+    model = PathSelectorModel(watched=(0,))
+    run_frames(model, a, b, 0, 14, commands={10: [(PATH_CONTROL, 2)]})
+
+    words = model.paths[0].egress
+    changes = copy_changes(words)
+    assert len(changes) == 2
+    switch, fill = changes
+    before, after = switch_ticks(words, [switch])[0]
+    assert before < 11 * FRAME <= after
+    assert words[switch].copy == COPY_B and not words[switch].fill and words[fill].fill
+    starts = [index for index, word in enumerate(words) if word.spe_start]
+    begin = max(index for index in starts if index < switch)
+    end = min(index for index in starts if index > switch)
+    assert begin < switch < fill < end
+    check_spe_words(words[begin:end])
+    assert all(words[index].fill for index in range(fill, end))
+    assert all(word.copy == COPY_A and not word.fill for word in words[end:])
+    assert assert_in_order(words[end:], generator_a.sources[0].sent)[0] == 11
+    assert model.read_register(PATH_STATUS + 0) & 0xF == 0b0110
+
+
+def test_forced_switch_beyond_reach_at_j1():
+    # 85 us behind, b's nearest J1 is that of the previous SPE, so the path is beyond reach and b
+    # never joins. Forced at the end of frame 5, b is taken at the J1 word of its SPE 5, whose J1
+    # comes 6,610 ticks after a's, at tick 166 of frame 6, and whose word closes 3 column groups
+    # later. a has sent 536 bytes of SPE 5 by then, 522 in rows 3 to 8 and 14 in row 0, and SPE 5
+    # starts again, with a hit.
+    generator_a, generator_b, a, b = streams(9, delay_b=6610)
+    model = PathSelectorModel(watched=(0,))
+    run_frames(model, a, b, 0, 9, commands={5: [(PATH_CONTROL, 2)]})
+
+    words = model.paths[0].egress
+    changes = copy_changes(words)
+    assert len(changes) == 1 and words[changes[0]].spe_start
+    assert words[changes[0]].tick == 6 * FRAME + 166 + 36
+    assert not any(word.fill for word in words)
+    assert model.read_register(PATH_STATUS + 0) & 0x1F == 0b11011
+    assert len(egress_spes(words[:changes[0]])[-1][0]) == 536
+    assert assert_in_order(words[changes[0]:], generator_b.sources[0].sent)[0] == 5
+
+
 def test_recovered_copy_joins_when_confirmed():
     # b's J1 is 252 and 312 bytes after a's, so 63 and 78 words of a
     offsets_b = [252, 312] + [0] * 46
@@ -461,7 +538,8 @@
         words = model.paths[path].egress
         changes = copy_changes(words)
         assert [words[index].copy for index in changes] == [COPY_B, COPY_A]
-        assert all(words[index].spe_start for index in changes)
+        for (before, after), judged in zip(switch_ticks(words, changes), (12 * FRAME, 14 * FRAME)):
+            assert before < judged <= after
         assert assert_hitless(words, generator_a.sources[path].sent) == (2, 13)
 
 
@@ -590,7 +668,9 @@
     words = model.paths[0].egress
     assert model.read_register(PATH_STATUS + 0) & 0xF == 0b1111
     changes = copy_changes(words)
-    assert len(changes) == 1 and words[changes[0]].spe_start
+    assert len(changes) == 1
+    before, after = switch_ticks(words, changes)[0]
+    assert before < 20 * FRAME <= after
     assert assert_hitless(words, generator_a.sources[0].sent)[1] >= 17
 
 
@@ -674,14 +754,16 @@
 
     # the B3 of SPE 11 is compared at the pair of SPE 12, in frame 12. Bit 15 clears there and
     # returns at the eighth matching pair after it, in frame 20, while both copies stay waited
-    # for and the forced switch in frame 14 is hitless.
+    # for and the forced switch, judged at the end of frame 13, is hitless.
     assert all(status & 0x1C == 0b01100 for status, _ in history[9:])
     assert [delay for _, delay in history[9:]] == (
         [CONFIRMED | 0x100 | 20] * 3 + [0x100 | 20] * 8 + [CONFIRMED | 0x100 | 20])
     assert model.paths[0].matches == 8
     words = model.paths[0].egress
     changes = copy_changes(words)
-    assert len(changes) == 1 and words[changes[0]].spe_start
+    assert len(changes) == 1
+    before, after = switch_ticks(words, changes)[0]
+    assert before < 14 * FRAME <= after
     assert assert_hitless(words, generator_a.sources[0].sent) == (2, 18)
 
 
@@ -704,7 +786,9 @@
     words = model.paths[0].egress
     if b_active:
         changes = copy_changes(words)
-        assert len(changes) == 1 and words[changes[0]].spe_start
+        assert len(changes) == 1
+        before, after = switch_ticks(words, changes)[0]
+        assert before < 11 * FRAME <= after
         assert_hitless(words, generator_b.sources[0].sent)
     else:
         assert all(word.copy == COPY_A for word in words)
