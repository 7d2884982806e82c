--- a/model/fdec_model.py
+++ b/model/fdec_model.py
@@ -855,6 +855,9 @@
             elif address == REG_SCRATCH:
                 self.scratch = value
             elif address in self.counters:
+                # An event that the model counts after this access, such as
+                # one of the next block, is kept. That is also the outcome of
+                # a clear and an event in the same clk_pkt cycle.
                 self.counters[address] = 0
             return
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -701,9 +701,44 @@
 
 
 # ----------------------------------------------------------------------------
-# Loss of frame lock
+# Loss of frame lock, and counter clears that meet an event
 # ----------------------------------------------------------------------------
 
+# Words of frame n - 1 whose register access reaches the counters in the same
+# clk_pkt cycle as an event of frame or block n. They were measured on this
+# case, which has no lane skew, with tests/clear_probe.sv on the release 1.1
+# RTL, and must be measured again if the pipeline or the case changes. A lock
+# loss meets the last word. The event of codeword slot 0 meets word 113.
+# Slots 1 to 15 reach the counters during frame n, after the model has counted
+# them, so only slot 0 can carry such a clear.
+LOCK_CLEAR_WORD  = 120
+SLOT0_CLEAR_WORD = 113
+
+# (block, lane, level, errors) of the slot 0 codewords whose events meet a
+# clear: one corrected error on lane 1 level 0, and a double error on lane 2
+# level 1, which counts as corrected too
+CLEAR_PLAN = ((11, 1, 0, 1), (12, 2, 1, 2))
+
+# Wrong sync words: lock is lost in frames 5 and 15 and found again in frames
+# 7 and 17
+BAD_SYNC_FRAMES = (3, 4, 5, 13, 14, 15)
+
+
+def clear_at(case, frame, word, address):
+    # A counter write whose last word is the given word of the frame
+    stream = case.stream
+    case.traffic(case.at(frame, word - 1), largest=60)
+    packet = case.write(address, 0)
+    check(stream.frame_of(stream.position - 1) == (frame, word),
+          "%s: clear of 0x%02X misses word %d of frame %d" % (case.name, address, word, frame))
+    return packet
+
+
+def bad_access(case):
+    case.tag += 1
+    return case.stream.register(0x03, model.REG_SCRATCH, tag=case.tag, data=0x33333333)
+
+
 def build_lockloss():
     case = Case("lockloss", 6)
     case.flags = FLAG_BY_SEQUENCE
@@ -714,13 +749,46 @@
     case.traffic(9 * STREAM_WORDS, largest=60)
     stream.idle(10)
     case.read(model.REG_LOCK_LOSSES)
-    frames = stream.frames(13, syncs={frame: model.SYNC_PATTERN ^ 0x0000FFFF00000000 for frame in (3, 4, 5)})
-    case.run(frames)
+
+    # Codeword counters cleared in the cycle of their event
+    corrected = model.event_address(1, 0, False)
+    double = model.event_address(2, 1, True)
+    partner = model.event_address(2, 1, False)
+    clear_at(case, CLEAR_PLAN[0][0] - 1, SLOT0_CLEAR_WORD, corrected)
+
+    # REG_ERRORS never counts in the cycle of a register write, because its
+    # events come from the last word of another register packet. The closest
+    # case is a clear followed at once by a bad access, two cycles later.
+    case.traffic(case.at(11, 20), largest=60)
+    bad_access(case)
+    stream.idle(4)
+    case.write(model.REG_REG_ERRORS, 0)
+    bad_access(case)
+    clear_at(case, CLEAR_PLAN[1][0] - 1, SLOT0_CLEAR_WORD, double)
+
+    for address in (corrected, double, partner, model.REG_REG_ERRORS):
+        case.spaced_read(address, largest=12)
+
+    # Second lock loss, with LOCK_LOSSES cleared in its cycle
+    clear_at(case, BAD_SYNC_FRAMES[4], LOCK_CLEAR_WORD, model.REG_LOCK_LOSSES)
+    case.traffic((BAD_SYNC_FRAMES[5] + 2) * STREAM_WORDS, largest=60)
+    stream.idle(10)
+    case.spaced_read(model.REG_LOCK_LOSSES)
+    case.traffic((BAD_SYNC_FRAMES[5] + 3) * STREAM_WORDS, largest=60)
+    frames = stream.frames(BAD_SYNC_FRAMES[5] + 5,
+                           syncs={frame: model.SYNC_PATTERN ^ 0x0000FFFF00000000 for frame in BAD_SYNC_FRAMES})
+
+    symbols = [model.encode_frame(words) for words in frames]
+    noise = {}
+    for block, lane, level, errors in CLEAR_PLAN:
+        noise[(block, lane)] = hard_errors(case, symbols, block, lane, level, 0, errors, lambda frame, word: False)
+    case.run(frames, noise=noise)
 
     decoder = case.decoder
-    check(decoder.counters[model.REG_LOCK_LOSSES] == 1, "lockloss: lock not lost once")
+    check(decoder.counters[model.REG_LOCK_LOSSES] == 1, "lockloss: lock loss not counted once after its clear")
     check(any(word.error for word in decoder.data), "lockloss: no packet cut off")
-    expect_replies(case, [(model.REG_LOCK_LOSSES, 1)])
+    expect_replies(case, [(model.REG_LOCK_LOSSES, 1), (corrected, 1), (double, 1), (partner, 1),
+                          (model.REG_REG_ERRORS, 1), (model.REG_LOCK_LOSSES, 1)])
     return case
 
 
