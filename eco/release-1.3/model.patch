diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -8,7 +8,9 @@
 loop update at a dump, the packet formats, the parser's handling of malformed streams
 and the sequencer's slot decisions, as plain functions. For release 1.1, ``tagger.py``
 gives the lock lost bit of each time tag from a cycle-by-cycle trace of what the time
-tagger and the outbound arbiter see.
+tagger and the outbound arbiter see. For release 1.3, ``tagger.strobe_tags`` gives the edge
+and epoch count of each pulse's tag from the strobe and the core reset edge by edge, and
+``status.py`` gives the ``STATUS`` counters edge by edge, with the clear by a write.
 
 The transform exists twice. ``transform.py`` works on whole arrays with numpy, and
 ``banked.py`` works beat by beat on the four 256-word bank images and the two spectrum
diff -ruN a/model/ranging_model/packets.py b/model/ranging_model/packets.py
--- a/model/ranging_model/packets.py
+++ b/model/ranging_model/packets.py
@@ -141,6 +141,16 @@
             "code_fraction": word2, "carrier_phase": word3}
 
 
+def status_register(slot, running, packet_errors, dropped_tags):
+    return ((slot & 0xFF) | (int(bool(running)) << 8) | ((packet_errors & 0xFF) << 16)
+            | ((dropped_tags & 0xFF) << 24))
+
+
+def decode_status(word):
+    return {"slot": field(word, 7, 0), "running": field(word, 8, 8),
+            "packet_errors": field(word, 23, 16), "dropped_tags": field(word, 31, 24)}
+
+
 def read_data(request_type, address, valid, data):
     """READ_DATA: one data word for a register or schedule entry, eight for a link record."""
     count = 8 if request_type == LINK_READ else 1
diff -ruN a/model/ranging_model/status.py b/model/ranging_model/status.py
--- a/model/ranging_model/status.py
+++ b/model/ranging_model/status.py
@@ -0,0 +1,47 @@
+"""STATUS counters, cleared by a CONFIG_WRITE to STATUS (release 1.3)."""
+from dataclasses import dataclass
+
+LIMIT = 255
+
+
+@dataclass
+class StatusEdge:
+    """What the counters take at one core edge.
+
+    packet_errors counts the errors of the word that the parser takes at the edge (two for
+    an unknown header that cuts an open packet); dropped_tag is a tag dropped at the full
+    queue and counted at this edge; clear is a CONFIG_WRITE to STATUS whose payload word
+    the parser takes at this edge.
+    """
+    packet_errors: int = 0
+    dropped_tag: bool = False
+    clear: bool = False
+
+
+def status_counts(edges):
+    """(packet_errors, dropped_tags) after each edge, from zero after a core reset.
+
+    A clear sets both counters to the events of its own edge, so no event is lost; both
+    saturate at 255.
+    """
+    errors = 0
+    drops = 0
+    counts = []
+    for number, edge in enumerate(edges):
+        if edge.packet_errors not in (0, 1, 2):
+            raise ValueError(f"edge {number}: {edge.packet_errors} packet errors")
+        if edge.clear:
+            errors = 0
+            drops = 0
+        errors = min(errors + edge.packet_errors, LIMIT)
+        drops = min(drops + int(edge.dropped_tag), LIMIT)
+        counts.append((errors, drops))
+    return counts
+
+
+def unseen_edges(read_edge, clear_edge):
+    """Edges whose events a STATUS read, whose header the parser took at read_edge with the
+    reply buffer free, does not show and a later clear at clear_edge removes."""
+    if clear_edge <= read_edge:
+        raise ValueError(f"clear at edge {clear_edge} does not follow the read at edge {read_edge}")
+    return range(read_edge + 1, clear_edge)
diff -ruN a/model/ranging_model/tagger.py b/model/ranging_model/tagger.py
--- a/model/ranging_model/tagger.py
+++ b/model/ranging_model/tagger.py
@@ -1,4 +1,4 @@
-"""Loss-of-lock bit of the time tags (release 1.1)."""
+"""Loss-of-lock bit of the time tags (release 1.1) and the tag of each strobe pulse (release 1.3)."""
 from collections import deque
 from dataclasses import dataclass
 
@@ -50,3 +50,40 @@
         else:
             history = history or loss or cycle.latch == DROP
     return bits
+
+
+# STROBE PULSES
+LATCH_DELAY = 2        # edges from the one that samples a pulse's first high cycle to the latch
+DROP_COUNT_DELAY = 3   # and to the edge at which a dropped tag is counted
+
+
+def strobe_tags(strobe, reset):
+    """(edge, epoch count) of each tag, from the strobe that the core samples at each edge
+    and whether the core is in reset at that edge.
+
+    A pulse makes one tag, at the edge that samples its first high cycle. The strobe of the
+    edge before is kept through a reset, so a pulse that is already high when the reset
+    ends makes none.
+    """
+    if len(strobe) != len(reset):
+        raise ValueError(f"{len(strobe)} strobe samples against {len(reset)} reset samples")
+    before = False
+    count = 0
+    tags = []
+    for edge, (high, in_reset) in enumerate(zip(strobe, reset)):
+        if in_reset:
+            count = 0
+        elif high and not before:
+            count = (count + 1) & 0xFFFF
+            tags.append((edge, count))
+        before = bool(high)
+    return tags
+
+
+def pulses(length, starts_and_widths):
+    """Strobe samples of the given length with pulses (first edge, width)."""
+    strobe = [False] * length
+    for start, width in starts_and_widths:
+        for edge in range(start, min(start + width, length)):
+            strobe[edge] = True
+    return strobe
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -15,7 +15,7 @@
 import make_cases
 import pytest
 
-from ranging_model import banked, code, layout, packets, sequencer, tagger, tracking, transform
+from ranging_model import banked, code, layout, packets, sequencer, status, tagger, tracking, transform
 from ranging_model.fixed import PHASOR_COS, PHASOR_SIN, TWIDDLE_IMAG, TWIDDLE_REAL
 from ranging_model.loader import load_capture, nco_phases
 from ranging_model.peak import metrics
@@ -305,6 +305,94 @@
         tagger.lock_lost_bits(trace)
 
 
+# STROBE PULSES
+def tag_edges(length, pulse_list, reset_edges=()):
+    reset = [edge in reset_edges for edge in range(length)]
+    return tagger.strobe_tags(tagger.pulses(length, pulse_list), reset)
+
+
+def test_one_tag_per_pulse():
+    # widths 1, 2, 3 and 40, then pulses one low cycle apart
+    assert tag_edges(120, [(5, 1), (10, 2), (20, 3), (30, 40)]) == [(5, 1), (10, 2), (20, 3), (30, 4)]
+    assert tag_edges(40, [(5, 2), (8, 3), (12, 1), (14, 1)]) == [(5, 1), (8, 2), (12, 3), (14, 4)]
+    # pulses that touch are one pulse
+    assert tag_edges(40, [(5, 2), (7, 3)]) == [(5, 1)]
+    # a strobe held high makes a single tag
+    assert tag_edges(200, [(0, 200)]) == [(0, 1)]
+
+
+def test_tags_at_a_core_reset():
+    # the core is in reset at edges 0 to 11, so edge 11 is the reset's last cycle
+    reset = range(12)
+    assert tag_edges(60, [(8, 12), (40, 1)], reset) == [(40, 1)]
+    assert tag_edges(60, [(11, 3), (30, 2)], reset) == [(30, 1)]
+    assert tag_edges(60, [(11, 1), (13, 2)], reset) == [(13, 1)]
+    assert tag_edges(60, [(12, 2), (16, 3)], reset) == [(12, 1), (16, 2)]
+    assert tag_edges(60, [(12, 40)], reset) == [(12, 1)]
+    # the count restarts at a reset in mid-run
+    assert tag_edges(60, [(2, 1), (10, 1), (30, 1), (40, 1)], range(20, 25)) == [(2, 1), (10, 2), (30, 1), (40, 2)]
+    with pytest.raises(ValueError):
+        tagger.strobe_tags([False] * 5, [False] * 4)
+
+
+def test_epoch_count_wraps():
+    strobe = tagger.pulses(2 * 65537 + 2, [(2 * k, 1) for k in range(65537)])
+    tags = tagger.strobe_tags(strobe, [False] * len(strobe))
+    assert tags[65535][1] == 0 and tags[65536][1] == 1
+
+
+# STATUS COUNTERS
+def status_trace(length, errors=(), drops=(), clears=()):
+    edges = [status.StatusEdge() for _ in range(length)]
+    for edge, count in errors:
+        edges[edge].packet_errors = count
+    for edge in drops:
+        edges[edge].dropped_tag = True
+    for edge in clears:
+        edges[edge].clear = True
+    return status.status_counts(edges)
+
+
+def test_status_clear():
+    counts = status_trace(20, errors=[(2, 1), (4, 2)], drops=(3, 5), clears=(10,))
+    assert counts[9] == (3, 2) and counts[10] == (0, 0)
+    # an event in the clear's own edge counts from zero
+    assert status_trace(20, drops=(3, 10), clears=(10,))[10] == (0, 1)
+    assert status_trace(20, errors=[(3, 1), (10, 2)], clears=(10,))[10] == (2, 0)
+    assert status_trace(20, drops=(9,), clears=(10,))[10] == (0, 0)
+    assert status_trace(20, drops=(11,), clears=(10,))[11] == (0, 1)
+    # a clear at zero, and clears one after another
+    assert status_trace(20, clears=(3, 4))[4] == (0, 0)
+
+
+def test_status_saturates_and_clears():
+    edges = [status.StatusEdge(packet_errors=2, dropped_tag=True) for _ in range(300)]
+    edges.append(status.StatusEdge(dropped_tag=True, clear=True))
+    edges.append(status.StatusEdge(packet_errors=1))
+    counts = status.status_counts(edges)
+    assert counts[299] == (255, 255) and counts[300] == (0, 1) and counts[301] == (1, 1)
+    with pytest.raises(ValueError):
+        status.status_counts([status.StatusEdge(packet_errors=3)])
+
+
+def test_status_read_window():
+    # a read whose header is taken at edge 20 and a clear at edge 26
+    counts = status_trace(40, drops=(20, 21, 25, 26), clears=(26,))
+    assert counts[20] == (0, 1)
+    assert counts[26] == (0, 1)
+    assert list(status.unseen_edges(20, 26)) == [21, 22, 23, 24, 25]
+    with pytest.raises(ValueError):
+        status.unseen_edges(26, 26)
+    # the dropped tag of a pulse sampled at edge S is counted at edge S + 3
+    assert tagger.DROP_COUNT_DELAY == 3 and tagger.LATCH_DELAY == 2
+
+
+def test_status_register_word():
+    word = packets.status_register(7, True, 255, 1)
+    assert word == 0x01FF0107
+    assert packets.decode_status(word) == {"slot": 7, "running": 1, "packet_errors": 255, "dropped_tags": 1}
+
+
 if __name__ == "__main__":
     failed = 0
     for name, function in list(globals().items()):
