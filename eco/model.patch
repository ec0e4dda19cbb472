diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -6,7 +6,9 @@
 its load, the transform passes on 2,048 points in the bank layout, the code spectrum,
 the multiply pass, the inverse passes and the peak search. It also holds the tracking
 loop update at a dump, the packet formats, the parser's handling of malformed streams
-and the sequencer's slot decisions, as plain functions.
+and the sequencer's slot decisions, as plain functions. For release 1.1, ``tagger.py``
+gives the lock lost bit of each time tag from a cycle-by-cycle trace of what the time
+tagger and the outbound arbiter see.
 
 The transform exists twice. ``transform.py`` works on whole arrays with numpy, and
 ``banked.py`` works beat by beat on the four 256-word bank images and the two spectrum
diff -ruN a/model/ranging_model/packets.py b/model/ranging_model/packets.py
--- a/model/ranging_model/packets.py
+++ b/model/ranging_model/packets.py
@@ -124,9 +124,9 @@
 
 
 def time_tag(slot, tracking_valid, epoch_count, carrier_cycles, code_chips, code_fraction,
-             carrier_phase):
+             carrier_phase, lock_lost=False):
     return [(TIME_TAG << 28) | ((slot & 0xFF) << 20) | (int(bool(tracking_valid)) << 19)
-            | (epoch_count & 0xFFFF),
+            | (int(bool(lock_lost)) << 18) | (epoch_count & 0xFFFF),
             ((carrier_cycles & 0xFFFF) << 16) | (code_chips & 0x3FF),
             code_fraction & 0xFFFFFFFF,
             carrier_phase & 0xFFFFFFFF]
@@ -135,7 +135,8 @@
 def decode_time_tag(words):
     header, word1, word2, word3 = words
     return {"type": field(header, 31, 28), "slot": field(header, 27, 20),
-            "tracking_valid": field(header, 19, 19), "epoch_count": field(header, 15, 0),
+            "tracking_valid": field(header, 19, 19), "lock_lost": field(header, 18, 18),
+            "epoch_count": field(header, 15, 0),
             "carrier_cycles": field(word1, 31, 16), "code_chips": field(word1, 9, 0),
             "code_fraction": word2, "carrier_phase": word3}
 
diff -ruN a/model/ranging_model/tagger.py b/model/ranging_model/tagger.py
--- a/model/ranging_model/tagger.py
+++ b/model/ranging_model/tagger.py
@@ -0,0 +1,52 @@
+"""Loss-of-lock bit of the time tags (release 1.1)."""
+from collections import deque
+from dataclasses import dataclass
+
+STORE = "store"
+DROP = "drop"
+
+
+@dataclass
+class TaggerCycle:
+    """What the time tagger and the outbound arbiter see in one core cycle.
+
+    latch is STORE for the latch cycle of a tag that enters the queue, DROP for one that
+    finds it full, and None otherwise. fabric_reset is the core's view of the fabric
+    reset; header is true when a TIME_TAG header enters the outbound FIFO at the edge
+    that ends the cycle.
+    """
+    tracking_valid: bool = True
+    failed_dump: bool = False
+    latch: str = None
+    fabric_reset: bool = False
+    header: bool = False
+
+
+def lock_lost_bits(trace):
+    """Header bit 18 of each TIME_TAG written into the outbound FIFO, in order.
+
+    The trace starts at the end of a core reset, which sets the history and the
+    lost-tag flag.
+    """
+    history = True
+    flag = True
+    stored = deque()
+    bits = []
+    for number, cycle in enumerate(trace):
+        if cycle.latch not in (None, STORE, DROP):
+            raise ValueError(f"cycle {number}: latch {cycle.latch!r}")
+        if cycle.header:
+            if not stored:
+                raise ValueError(f"cycle {number}: a header with no tag stored")
+            bits.append(stored.popleft() or flag)
+        if cycle.fabric_reset:
+            flag = True
+        elif cycle.header:
+            flag = False
+        loss = not cycle.tracking_valid or cycle.failed_dump
+        if cycle.latch == STORE:
+            stored.append(history or loss)
+            history = loss
+        else:
+            history = history or loss or cycle.latch == DROP
+    return bits
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -13,7 +13,9 @@
 sys.path.insert(0, str(HERE))
 
 import make_cases
-from ranging_model import banked, code, layout, packets, sequencer, tracking, transform
+import pytest
+
+from ranging_model import banked, code, layout, packets, sequencer, tagger, tracking, transform
 from ranging_model.fixed import PHASOR_COS, PHASOR_SIN, TWIDDLE_IMAG, TWIDDLE_REAL
 from ranging_model.loader import load_capture, nco_phases
 from ranging_model.peak import metrics
@@ -240,6 +242,69 @@
     assert not sequencer.write_back(False, 4, 100, 900, [])
 
 
+
+# LOCK LOST
+def test_time_tag_lock_lost_bit():
+    tag = packets.time_tag(5, True, 1, 0xBEEF, 1022, 0x12345678, 0x9ABCDEF0, lock_lost=True)
+    assert tag[0] == 0x905C0001
+    assert packets.decode_time_tag(tag)["lock_lost"] == 1
+    assert packets.decode_time_tag(packets.time_tag(5, False, 2, 0, 0, 0, 0))["lock_lost"] == 0
+
+
+def tagger_trace(length, low=(), failed=(), stored=(), dropped=(), resets=(), headers=()):
+    trace = [tagger.TaggerCycle() for _ in range(length)]
+    for cycle in low:
+        trace[cycle].tracking_valid = False
+    for cycle in failed:
+        trace[cycle].failed_dump = True
+    for cycle in stored:
+        trace[cycle].latch = tagger.STORE
+    for cycle in dropped:
+        trace[cycle].latch = tagger.DROP
+    for cycle in resets:
+        trace[cycle].fabric_reset = True
+    for cycle in headers:
+        trace[cycle].header = True
+    return trace
+
+
+def tag_bits(**events):
+    stored = events.pop("stored", (10, 30, 50))
+    headers = events.pop("headers", tuple(cycle + 2 for cycle in stored))
+    return tagger.lock_lost_bits(tagger_trace(80, stored=stored, headers=headers, **events))
+
+
+def test_lock_lost_history():
+    # the first tag after a core reset carries the reset's history
+    assert tag_bits() == [True, False, False]
+    assert tag_bits(failed=(40,)) == [True, False, True]
+    assert tag_bits(failed=(31,)) == [True, False, True]
+    # a loss in a latch cycle marks that tag and the next one
+    assert tag_bits(failed=(30,)) == [True, True, True]
+    assert tag_bits(low=(30,)) == [True, True, True]
+    assert tag_bits(low=range(20, 26)) == [True, True, False]
+    assert tag_bits(dropped=(40,)) == [True, False, True]
+    assert tag_bits(stored=(10, 30, 50, 70), dropped=(40, 45)) == [True, False, True, False]
+
+
+def test_lock_lost_flag():
+    assert tag_bits(stored=(10, 30, 50, 70), resets=range(35, 38)) == [True, False, True, False]
+    # a tag waits through the reset and takes the flag; the next one made in the reset does not
+    assert tag_bits(stored=(10, 30, 33, 60), headers=(12, 45, 47, 62),
+                    resets=range(31, 40)) == [True, True, False, False]
+    # a header written while the reset is still seen leaves the flag set
+    assert tag_bits(stored=(10, 30, 50), headers=(12, 36, 52), resets=range(35, 38)) == [True, True, True]
+
+
+def test_lock_lost_rejects_a_bad_trace():
+    with pytest.raises(ValueError):
+        tagger.lock_lost_bits(tagger_trace(20, stored=(10,), headers=(5, 12)))
+    trace = tagger_trace(20, stored=(10,), headers=(12,))
+    trace[10].latch = "accept"
+    with pytest.raises(ValueError):
+        tagger.lock_lost_bits(trace)
+
+
 if __name__ == "__main__":
     failed = 0
     for name, function in list(globals().items()):
