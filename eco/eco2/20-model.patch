diff -ruN a/model/cgeq_model.py b/model/cgeq_model.py
--- a/model/cgeq_model.py
+++ b/model/cgeq_model.py
@@ -327,6 +327,8 @@
         "pass": (header >> 46) & 3,
         "subcarrier": (header >> 40) & 0x3F,
         "drops": (header >> 32) & 0xFF,
+        "mask": (header >> 24) & 0xFF,
+        "reserved": header & 0xFFFFFF,
         "length": len(packet),
     }
     if len(packet) == OUT_LENGTH:
@@ -446,7 +448,7 @@
 
     def header(self, slot, pass_number, subcarrier, abort, cause=0):
         return ((TYPE_OUT << 60) | (abort << 59) | (cause << 57) | (slot.index << 56) | (slot.tag << 48)
-                | (pass_number << 46) | (subcarrier << 40) | (self.drops << 32))
+                | (pass_number << 46) | (subcarrier << 40) | (self.drops << 32) | (slot.mask << 24))
 
     def abort(self, slot, cause):
         pass_number = slot.pass_number if slot.state == WAIT else 0
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -726,6 +726,100 @@
     return gram, prior, notes
 
 
+def case_mask_slots():
+    rng = random.Random(1020)
+    silent = Batch(rng, 0, 0xD5, q12(0.1), 0x00, 2, 1, 2)
+    full = Batch(rng, 1, 0xD6, q12(0.12), 0xFF, 2, 1, 2)
+    odd = Batch(rng, 0, 0xD7, q12(0.08), 0x96, 2, 1, 2)
+    even = Batch(rng, 1, 0xD8, q12(0.15), 0x69, 2, 1, 2)
+    gram = silent.load() + full.load() + odd.load() + even.load()
+    notes = [
+        "Batch d5 in slot 0 (MASK 00) and batch d6 in slot 1 (MASK ff) are in flight together, then batch d7 in "
+        "slot 0 (MASK 96) and batch d8 in slot 1 (MASK 69). Every batch has RBS 1, K 2 and PASSES 2, and each "
+        "later configuration waits until its slot frees.",
+        "Bits 31:24 of every output header carry the MASK of its own batch, so they change with the slot from one "
+        "pair to the next. Batch d5 has no active user, so its z and gains are zero and only the header tells its "
+        "packets from those of a batch with active users.",
+        "No packet is dropped, so DROPS is exactly 0 in every header.",
+        PRIOR_NOTE,
+    ]
+    return gram, decoder_order([silent, full, odd, even]), notes
+
+
+def case_mask_aborts():
+    rng = random.Random(1021)
+    load_abort = Batch(rng, 0, 0xD9, q12(0.1), 0x5A, 1, 1, 1)
+    wait_abort = Batch(rng, 0, 0xDA, q12(0.1), 0xA5, 1, 1, 2)
+    after_wait = Batch(rng, 0, 0xDB, q12(0.12), 0x5A, 1, 1, 1)
+    full_abort = Batch(rng, 0, 0xDC, q12(0.1), 0xFF, 1, 1, 1)
+    silent_abort = Batch(rng, 1, 0xDD, q12(0.1), 0x00, 1, 2, 1)
+    full_wait = Batch(rng, 1, 0xDE, q12(0.08), 0xFF, 1, 1, 2)
+    after_full = Batch(rng, 1, 0xDF, q12(0.1), 0x00, 1, 1, 1)
+
+    # Abort slot 0 in LOAD and in WAIT with complementary masks, then run a batch with the first mask again
+    short_gram = load_abort.gram(0)
+    gram = load_abort.config() + short_gram[:-2] + [(short_gram[-2][0], 1)]
+    gram += wait_abort.load()
+    gram += after_wait.load()
+    prior = model.make_packet([model.prior_header(wait_abort.tag, 1)])
+
+    # Abort a batch with every user active in LOAD, then one with none in slot 1
+    gram += full_abort.config() + lengthen(full_abort.gram(0))
+    gram += silent_abort.config() + silent_abort.gram(0) + model.mf_packet(1, 2, silent_abort.vectors[:12])
+
+    # Abort slot 1 in WAIT with every user active, then run a batch with none
+    gram += full_wait.load()
+    gram += after_full.load()
+    prior += lengthen(full_wait.prior(1))
+
+    notes = [
+        "Seven batches, each configuration waiting until its slot frees, so that every drop comes while no "
+        "output is in flight and DROPS is exact in every header.",
+        "Slot 0. Batch d9 (MASK 5a) gets a Gram packet one beat short (dropped, CAUSE 1, pass 0). Batch da "
+        "(MASK a5, PASSES 2) runs pass 0, and its pass-1 priors are a header alone, held until pass 0 ends "
+        "and then taken (dropped, CAUSE 3, pass 1). Batch db (MASK 5a) then runs one pass, and batch dc "
+        "(MASK ff) gets a Gram packet one beat too long (dropped, CAUSE 1, pass 0).",
+        "Slot 1. Batch dd (MASK 00, RBS 2) gets an MF packet for resource block 2 (dropped, CAUSE 1, pass 0). "
+        "Batch de (MASK ff, PASSES 2) runs pass 0, and its pass-1 priors come one beat too long (dropped, "
+        "CAUSE 3, pass 1). Batch df (MASK 00) then runs one pass.",
+        "Each abort packet carries the MASK of its own batch in bits 31:24, and no header of a batch carries a "
+        "bit of the mask of the batch that aborted before it in the slot.",
+        PRIOR_NOTE,
+    ]
+    return gram, prior, notes
+
+
+def case_mask_reset_pre():
+    rng = random.Random(1022)
+    upper = Batch(rng, 1, 0x5C, q12(0.1), 0xF0, 1, 1, 1)
+    lower = Batch(rng, 0, 0x5D, q12(0.12), 0x3C, 1, 2, 1)
+    notes = [
+        "Batch 5c in slot 1 (MASK f0, RBS 1) and then batch 5d in slot 0 (MASK 3c, RBS 2), each with K 1 and "
+        "PASSES 1.",
+        "The testbench cuts this traffic with a reset once both configurations have been taken. Outputs received "
+        "before the reset match packets here, and none is expected after it. mask_reset_post follows.",
+        "No packet is dropped, so DROPS is exactly 0 in every header.",
+    ]
+    return upper.load() + lower.load(), [], notes
+
+
+def case_mask_reset_post():
+    rng = random.Random(1023)
+    aborted = Batch(rng, 1, 0x5E, q12(0.1), 0x0F, 1, 1, 1)
+    batch = Batch(rng, 0, 0x5F, q12(0.1), 0xC3, 2, 1, 1)
+    short_mf = aborted.mf(0)
+    gram = aborted.config() + aborted.gram(0) + short_mf[:-2] + [(short_mf[-2][0], 1)]
+    gram += batch.load()
+    notes = [
+        "Sent after the reset that cut mask_reset_pre, with each slot's mask the complement of the one that it held "
+        "before the reset. Batch 5e in slot 1 (MASK 0f) gets an MF packet one beat short (dropped, CAUSE 1, pass 0) "
+        "while slot 0 still holds mask 3c, and batch 5f in slot 0 (MASK c3, RBS 1, K 2, PASSES 1) then runs.",
+        "No header carries a bit of the mask that its slot held before the reset, nor the other slot's mask.",
+        "The drop happens before any output, so DROPS is exactly 1 in every header.",
+    ]
+    return gram, [], notes
+
+
 CASES = {
     "workload": case_workload,
     "halfload": case_halfload,
@@ -746,6 +840,10 @@
     "weak_channel": case_weak_channel,
     "small_diagonal": case_small_diagonal,
     "abort_causes": case_abort_causes,
+    "mask_slots": case_mask_slots,
+    "mask_aborts": case_mask_aborts,
+    "mask_reset_pre": case_mask_reset_pre,
+    "mask_reset_post": case_mask_reset_post,
 }
 
 
@@ -780,7 +878,7 @@
     for name in CASES:
         block, counts = write_case(folder, name)
         aborts = sum(1 for packet in block.outputs if len(packet) == 1)
-        print("case %-14s gram %5d prior %5d expect %5d beats, %3d packets, %d aborts, %d drops"
+        print("case %-15s gram %5d prior %5d expect %5d beats, %3d packets, %d aborts, %d drops"
               % (name, counts[0], counts[1], counts[2], len(block.outputs), aborts, block.drops))
 
 
diff -ruN a/model/test_cgeq_model.py b/model/test_cgeq_model.py
--- a/model/test_cgeq_model.py
+++ b/model/test_cgeq_model.py
@@ -603,6 +603,43 @@
     assert block.drops == 1
 
 
+def test_header_mask_bits():
+    print("bits 31:24 of every output header carry MASK, and bits 23:0 are zero")
+    for mask in (0x00, 0xFF, 0x96):
+        load, priors = small_batch(1, 0x77, passes=2, mask=mask, timeout=0, seed=23)
+        block = model.run_block(load, model.make_packet([model.prior_header(0x77, 1)]))
+        headers = [packet[0][0] for packet in block.outputs]
+        assert len(headers) == 13 and block.outputs[-1][0][0] >> 59 & 1 == 1
+        assert all((header >> 24) & 0xFF == mask and header & 0xFFFFFF == 0 for header in headers)
+
+
+def test_abort_carries_own_mask():
+    print("an abort packet carries its batch's MASK, and the next batch in the slot carries its own")
+    rng = random.Random(24)
+    short_gram = model.cfg_packet(0, 0x78, 400, 0x5A, 1, 1, 1, 255)
+    short_gram += shorten(model.gram_packet(0, 0, random_hermitian(rng, 300)))
+    waiting, _ = small_batch(0, 0x79, passes=2, mask=0xA5, seed=25)
+    following, _ = small_batch(0, 0x7A, mask=0x5A, seed=26)
+    block = model.run_block(short_gram + waiting + following, model.make_packet([model.prior_header(0x79, 1)]))
+    seen = [(o["tag"], o["abort"], o["mask"]) for o in parsed(block)]
+    assert seen[0] == (0x78, 1, 0x5A)
+    assert seen[1:13] == [(0x79, 0, 0xA5)] * 12
+    assert seen[13] == (0x79, 1, 0xA5)
+    assert seen[14:] == [(0x7A, 0, 0x5A)] * 12
+
+
+def test_slots_keep_own_mask():
+    print("with both slots in flight, each header carries its own slot's MASK")
+    first, first_priors = small_batch(0, 0x7B, passes=2, mask=0x00, seed=27)
+    second, second_priors = small_batch(1, 0x7C, passes=2, mask=0xFF, seed=28)
+    block = model.run_block(first + second, first_priors[1] + second_priors[1])
+    outputs = parsed(block)
+    assert len(outputs) == 48
+    assert all(o["mask"] == (0x00 if o["slot"] == 0 else 0xFF) for o in outputs)
+    assert all(o["z"] == [(0, 0)] * model.USERS and o["gains"] == [0] * model.USERS
+               for o in outputs if o["slot"] == 0)
+
+
 def test_abort_cause_needs_load_or_wait():
     print("a timeout has a cause only in LOAD and WAIT")
     assert model.abort_cause("timeout", model.LOAD) == model.CAUSE_LOAD_TIMEOUT
@@ -663,7 +700,8 @@
 
 @pytest.mark.parametrize("name", ["workload", "halfload", "idle", "backpressure", "malformed", "limits",
                                   "sigma", "reset_pre", "reset_post", "timeout", "drops", "load_abort",
-                                  "stale_priors", "abort_causes"])
+                                  "stale_priors", "abort_causes", "mask_slots", "mask_aborts", "mask_reset_pre",
+                                  "mask_reset_post"])
 def test_case_files_consistent(name):
     print("case %s: counts match, packets are well formed and unique" % name)
     folder = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases", name)
@@ -685,6 +723,7 @@
         else:
             assert output["cause"] == 0
         assert output["drops"] <= counts[3]
+        assert output["reserved"] == 0
         key = (output["slot"], output["tag"], output["pass"], output["subcarrier"], output["abort"])
         assert key not in seen
         seen.add(key)
