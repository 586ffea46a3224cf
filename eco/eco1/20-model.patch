diff -ruN a/model/cgeq_model.py b/model/cgeq_model.py
--- a/model/cgeq_model.py
+++ b/model/cgeq_model.py
@@ -12,6 +12,12 @@
 TYPE_PRIOR = 0x4
 TYPE_OUT = 0x8
 
+# Abort causes in output header bits 58:57
+CAUSE_LOAD_TIMEOUT = 0
+CAUSE_LOAD_PACKET = 1
+CAUSE_PRIOR_TIMEOUT = 2
+CAUSE_PRIOR_PACKET = 3
+
 GRAM_LENGTH = 33
 MF_LENGTH = 49
 CFG_LENGTH = 2
@@ -315,6 +321,7 @@
     result = {
         "type": header >> 60,
         "abort": (header >> 59) & 1,
+        "cause": (header >> 57) & 3,
         "slot": (header >> 56) & 1,
         "tag": (header >> 48) & 0xFF,
         "pass": (header >> 46) & 3,
@@ -382,6 +389,18 @@
     }
 
 
+# Give the code of an abort's cause, which a timeout takes from the state that it ends
+
+def abort_cause(cause, state):
+    if cause == "load packet":
+        return CAUSE_LOAD_PACKET
+    if cause == "prior packet":
+        return CAUSE_PRIOR_PACKET
+    if cause == "timeout" and state in (LOAD, WAIT):
+        return CAUSE_LOAD_TIMEOUT if state == LOAD else CAUSE_PRIOR_TIMEOUT
+    raise ValueError("no abort cause for %s in %s" % (cause, state))
+
+
 def config_valid(config):
     return 1 <= config["k"] <= 4 and 1 <= config["rbs"] <= 4 and 1 <= config["passes"] <= 3
 
@@ -425,14 +444,15 @@
         self.outputs.append(packet)
         self.emitted.add((tag, pass_number))
 
-    def header(self, slot, pass_number, subcarrier, abort):
-        return ((TYPE_OUT << 60) | (abort << 59) | (slot.index << 56) | (slot.tag << 48)
+    def header(self, slot, pass_number, subcarrier, abort, cause=0):
+        return ((TYPE_OUT << 60) | (abort << 59) | (cause << 57) | (slot.index << 56) | (slot.tag << 48)
                 | (pass_number << 46) | (subcarrier << 40) | (self.drops << 32))
 
     def abort(self, slot, cause):
         pass_number = slot.pass_number if slot.state == WAIT else 0
         self.log("abort", slot.index, slot.tag, pass_number, cause)
-        self.emit(make_packet([self.header(slot, pass_number, 0, 1)]), slot.tag, pass_number)
+        code = abort_cause(cause, slot.state)
+        self.emit(make_packet([self.header(slot, pass_number, 0, 1, code)]), slot.tag, pass_number)
         self.set_state(slot, DRAIN)
         self.set_state(slot, FREE)
 
diff -ruN a/model/test_cgeq_model.py b/model/test_cgeq_model.py
--- a/model/test_cgeq_model.py
+++ b/model/test_cgeq_model.py
@@ -558,6 +558,60 @@
     assert [o["tag"] for o in outputs[1:]] == [0x63] * 12
 
 
+def test_abort_causes():
+    print("each abort packet carries the cause of its own abort, and results carry 0")
+    load, priors = small_batch(0, 0x71, passes=2, timeout=0, seed=18)
+    rng = random.Random(19)
+    short_gram = model.cfg_packet(0, 0x72, 400, 0xFF, 1, 1, 1, 255)
+    short_gram += shorten(model.gram_packet(0, 0, random_hermitian(rng, 300)))
+    wide_mf = model.cfg_packet(0, 0x73, 400, 0xFF, 1, 1, 1, 255)
+    wide_mf += model.mf_packet(0, 1, [[(0, 0)] * model.USERS] * 12)
+    cases = [
+        (short_gram, [], 0x72, 0, model.CAUSE_LOAD_PACKET),
+        (wide_mf, [], 0x73, 0, model.CAUSE_LOAD_PACKET),
+        (load[:-49], [], 0x71, 0, model.CAUSE_LOAD_TIMEOUT),
+        (load, [], 0x71, 1, model.CAUSE_PRIOR_TIMEOUT),
+        (load, shorten(priors[1]), 0x71, 1, model.CAUSE_PRIOR_PACKET),
+        (load, model.make_packet([model.prior_header(0x71, 1)]), 0x71, 1, model.CAUSE_PRIOR_PACKET),
+    ]
+    for gram, prior, tag, pass_number, cause in cases:
+        outputs = parsed(model.run_block(gram, prior))
+        aborts = [(o["tag"], o["pass"], o["cause"]) for o in outputs if o["abort"]]
+        assert aborts == [(tag, pass_number, cause)]
+        assert all(o["cause"] == 0 for o in outputs if not o["abort"])
+
+
+def test_abort_cause_bits():
+    print("CAUSE sits in header bits 58:57 of an abort packet")
+    load, _ = small_batch(1, 0x74, passes=2, timeout=0, seed=20)
+    block = model.run_block(load, model.make_packet([model.prior_header(0x74, 1)]))
+    header = block.outputs[-1][0][0]
+    assert header >> 57 == (model.TYPE_OUT << 3) | (1 << 2) | model.CAUSE_PRIOR_PACKET
+    assert (header >> 56) & 1 == 1
+
+
+def test_both_slots_keep_own_cause():
+    print("when both slots abort, each abort packet carries its own slot's cause")
+    waiting, _ = small_batch(0, 0x75, passes=2, timeout=0, seed=21)
+    rng = random.Random(22)
+    loading = model.cfg_packet(1, 0x76, 400, 0xFF, 1, 2, 1, 255)
+    loading += model.gram_packet(1, 0, random_hermitian(rng, 300))
+    loading += model.make_packet([(model.TYPE_MF << 60) | (1 << 56)])
+    block = model.run_block(waiting + loading, [])
+    aborts = [(o["slot"], o["tag"], o["pass"], o["cause"]) for o in parsed(block) if o["abort"]]
+    assert sorted(aborts) == [(0, 0x75, 1, model.CAUSE_PRIOR_TIMEOUT), (1, 0x76, 0, model.CAUSE_LOAD_PACKET)]
+    assert block.drops == 1
+
+
+def test_abort_cause_needs_load_or_wait():
+    print("a timeout has a cause only in LOAD and WAIT")
+    assert model.abort_cause("timeout", model.LOAD) == model.CAUSE_LOAD_TIMEOUT
+    assert model.abort_cause("timeout", model.WAIT) == model.CAUSE_PRIOR_TIMEOUT
+    for state in (model.FREE, model.RUN, model.DRAIN):
+        with pytest.raises(ValueError):
+            model.abort_cause("timeout", state)
+
+
 def test_same_tag_matches_slot_zero_first():
     print("with the same tag in both slots, slot 0 takes the priors first")
     first, priors = small_batch(0, 0x44, passes=2, seed=15)
@@ -625,7 +679,10 @@
         output = model.parse_output(packet)
         assert output["type"] == model.TYPE_OUT
         assert output["length"] == (1 if output["abort"] else 7)
-        assert packet[0][0] & 0x0600_0000_0000_0000 == 0
+        if output["abort"]:
+            assert output["cause"] in ((0, 1) if output["pass"] == 0 else (2, 3))
+        else:
+            assert output["cause"] == 0
         assert output["drops"] <= counts[3]
         key = (output["slot"], output["tag"], output["pass"], output["subcarrier"], output["abort"])
         assert key not in seen
