Release 3.2: short core resets, and the clock tree's leaves balanced
====================================================================

Release 3.2 is release 3.1 with one fix in the link crossing, built again from
synthesis on the release 3.1 outline, pins and pin order, with the core clock's leaves
balanced on the routed design, and signed off at 6.667 ns with release 3.0's limits.
The RTL is release 3.1's with ``eco/release-3.2/rtl.patch``, the bench gets
``eco/release-3.2/tb.patch``, the constraints and settings are release 3.1's, and the
configuration is ``signoff/ranging_modem_short_resets.toml``. The ``release32-*``
targets run release 2.0's rules on ``build/release-3.2``.

The fault
---------

Release 3.1's fabric half took the core reset through ``u_core_up_sync`` and
``u_core_up_seen_sync`` and acted on it from the second ``clk_fabric`` edge (F2). The
core halves of both FIFOs were cleared by ``rst_core_n`` alone, so a reset shorter
than that path let them restart before F2, and their acknowledge synchronizers,
cleared only while the reset lasted, took the fabric half's acknowledge from before
the reset:

- In ``u_outbound`` the arbiter pushed a tag's first words two core cycles after the
  core left reset. At F2 the fabric half moved its read pointer to the write pointer
  and discarded them, and the rest of the tag went out without its header.
- In ``u_inbound`` ``read_settled`` rose on the old acknowledge, so the read pointer
  stopped following the write pointer, and words taken at F1 and F2 reached the
  parser. The fabric half's write pointer could then step back under a running
  reader.

At the ports, without timing, a ``CONFIG_WRITE`` whose header ``link_in`` took at F2
after an 8.0 ns core reset was carried out, and an epoch strobe in the first cycle
after a 1.3 ns reset gave no ``TIME_TAG`` header.

The fix
-------

After a core reset the core halves wait until the fabric half has seen it.
``core_up``, the fabric half's view, comes back to the core through
``u_core_up_echo_sync``, which the core reset clears, and ``core_reset_echoed`` is
set once that synchronizer, from its second edge after the reset, shows ``core_up``
low. It holds the control of both core halves (``write_reset_echoed`` and
``read_reset_echoed`` of ``async_fifo``), during which each core half's pointer
follows the fabric half's, as it does while the other side is in reset. A
``core_up`` still low from an earlier reset is taken as seen, since the fabric half
never restarted. After a long reset the flag is set in the third core cycle, while
``core_up`` is still low, so the fabric side's edges do not move.

The fabric halves need no such wait: the synchronized fabric reset lasts at least a
fabric cycle (20 ns), and the core takes it within three core edges (22.6 ns at
most, counting the extra edge of a metastable sample) while the fabric halves next
sample the core's acknowledges at least 40 ns after the fall. The bench's case C
confirms the outcome for a 0.5 ns fabric pulse.

The configuration lists ``u_link.u_core_up_seen_sync.q`` as a synchronizer
crossing, and the acknowledges' reset entry now states the wait. Crossings pass 7
of 7.

The bench
---------

``eco/release-3.2/tb.patch`` adds the ``short_resets`` part after ``reset_edges`` in
the ``resets`` run, and alone as ``+test=short_resets``. It places each reset from
the bench's own clock edges and prints them. Case A is the 8.0 ns core reset with a
``CONFIG_WRITE`` header at F2 and its payload after ``link_in_ready`` rises again,
then ``DETECT`` and ``STATUS`` must read zero, and read requests taken at F1 and F2
must get no reply. Case B is the 1.3 ns core reset with the strobe in the first
cycle after it, and one whole ``TIME_TAG`` (``90040001`` and three words) must
follow. Case C is the fabric pulse. The every-run check now counts a word taken at
F1 or F2 of a core reset as cut even when the reset has already ended.
``make release32-short-resets-case``:

.. code-block:: text

   ok: release 3.1's RTL rejected: ERROR at 8035120 core cycle 1068: short core reset, case A:
       DETECT reads 00000010 after the core reset, expected 00000000 with the CONFIG_WRITE
       header taken at F2 discarded
   ok: release 3.1's RTL rejected: ERROR at 13457040 core cycle 1789: short core reset, case B:
       0 TIME_TAG packets after the core reset, expected one
   BENCH PASS

The sign-off's bench passes 16 of 16 with the new part, and the search reads 9,350
cycles as in release 3.1.

Clock skew
----------

Release 3.1 was a new run with release 3.0's settings and its skew grew from 229 to
245 ps. The spread comes from a few leaves at each end. The latest are the packet
buffer's word banks, each behind its gate, hung from two ``buf_4`` leaves that drive
eight gates each, and the tagger's banks under a ``buf_2``. The earliest are banks
whose copy gate took the place of a buffer level.

The first attempt balanced on the ECO stage's extracted parasitics with a floor 0.17
ns below the latest arrival: 54 buffers added and 121 driver steps smaller. The
sign-off read 205 ps of skew, and its clock check failed on 12 pins over the 150 ps
slew limit at the typical corner (176.9 ps at ``u_tbank3.read_data[15]``), behind
leaves made ``buf_2``. The flow's parasitics had read the spread as 0.173 ns against
the sign-off's 0.215 ns on the same layout: the flow gives the cut layers 2 ohms for
the technology LEF's 20, and its rules file differs from the kit's. Extracting from
the DEF with the kit's rules and the slow corner's capacitance gave 0.209 ns.

``flow/clock_balance.tcl`` therefore extracts for itself (the kit's rules, the LEF's
via resistances, 12% more capacitance), tries one size up on the clock buffers along
the paths of the leaves within 0.06 ns of the latest, and keeps a leaf's clock pins
within 0.15 ns of slew at the slow corner when it makes a driver smaller. The
specification (Leaf balance) gives the rules and derives the 0.14 ns floor. On the
base layout of this release:

.. code-block:: text

   clock balance: 847 leaf nets, arrivals 1.666 to 1.956 ns, spread 0.290 ns
   clock balance: clkbuf_leaf_6_clk_core sg13g2_buf_8 to sg13g2_buf_16 on 12 late paths, 1.956 to 1.931 ns, latest 1.931 ns
   clock balance: clkbuf_leaf_26_clk_core sg13g2_buf_4 to sg13g2_buf_8 on 7 late paths, 1.931 to 1.846 ns, latest 1.916 ns
   clock balance: 20 drivers larger, 29 steps smaller, 21 leaves delayed; arrivals 1.753 to 1.893 ns, spread 0.140 ns, clock pin slew at most 0.158 ns before routing
   eco round 1: 21 cells added, 0 removed, 49 resized, 0 moved; 121 nets routed again
   eco: 0 violations found, 0 left

The spreads are at the slow corner with the 5% late derate. The sign-off then read
145 ps of skew and 100 ps of clock slew. Trial runs on the same base gave 0.128 ns
before routing with a floor of 0.12 ns but 213 edits, and moving the late
window to 0.09 ns upsized 87 buffers for 0.007 ns more at a 0.16 ns floor, so
neither was taken.

Layout and timing
-----------------

The layout is a new run of release 3.1's flow from the new netlist, with no setting
changed but the balance. Every class keeps positive slack (``make
release32-classes``, sign-off extraction, slow corner):

.. code-block:: text

   release 3.1: Failing endpoints: 0, TNS 0.000 ns, WNS 0.223 ns, 15170 below +7.000 ns
   release 3.2: Failing endpoints: 0, TNS 0.000 ns, WNS 0.308 ns, 15185 below +7.000 ns

.. list-table::
   :header-rows: 1

   * - Class (worst slack, ns)
     - Release 3.1
     - Release 3.2
   * - ports
     - 0.461
     - 0.616
   * - reset recovery
     - 0.607
     - 0.383
   * - SRAM read into wrapper register
     - 0.520
     - 0.426
   * - SRAM inputs
     - 0.961
     - 0.691
   * - copy gate enables
     - 0.444
     - 0.308
   * - unit and inferred gate enables
     - 0.881
     - 1.042
   * - copy next state
     - 0.895
     - 0.983
   * - twiddle multipliers
     - 0.463
     - 0.424
   * - lane and permutation network
     - 0.223
     - 0.417
   * - loader
     - 0.534
     - 0.522
   * - tracking loop and NCOs
     - 0.500
     - 0.535
   * - other: ``u_link``
     - 0.873
     - 0.825
   * - other: ``u_sequencer``
     - 0.496
     - 0.622

The worst class is now the copy gate enables, whose launching copy registers were
among the delayed early leaves. ``make release32-reset-paths`` times the paths
through the clear pins from the two far-reset synchronizers and from
``core_reset_echoed``. That register is set on a clock edge and falls only through
its own clear, with the core reset, so it is timed from its rise:

.. code-block:: text

   u_link.u_fabric_up_sync.q           clk_core   setup   0.176 ns (slow)  hold 0.203 ns (fast)
   u_link.u_core_up_seen_sync.q        clk_fabric setup   4.664 ns (slow)  hold 0.217 ns (fast)
   u_link.core_reset_echoed:rise       clk_core   setup   2.948 ns (slow)  hold 0.156 ns (fast)

Timed from both edges, the fall that no clock edge can give reads -1.088 ns through
the outbound read acknowledge's clear into a configuration copy's gate enable, and
``make release32-reset-paths-cases`` requires that failure and the one on release
3.1's layout, which has no such register.

The picture gives the worst path of each class:

.. image:: 016-release-3.2.png
   :width: 720
   :alt: The release 3.2 die with the worst setup path of each class drawn through
         its cells, with the classes' worst slacks

Power
-----

The workload draws 33.444 mW against release 3.1's 31.945 mW. The netlist has 444
clock gates against release 3.1's 476: synthesis left the inbound FIFO's 264 word
bits ungated, which release 3.1 gated while keeping their multiplexers, and its
gating note counts them among 286 bits in small sets. The cause in synthesis was
not traced. By the sign-off's instance power:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 3.1
     - Release 3.2
   * - Inbound FIFO words
     - 0.034
     - 0.550
   * - ``clk_fabric`` tree
     - 0.147
     - 0.305
   * - ``clk_core`` tree above the gates
     - 5.032
     - 6.025
   * - Trees below the gates
     - 2.020
     - 1.779
   * - Balance buffers
     - none
     - 0.083

The 20 buffers made larger draw 0.403 mW together. The tree of a new layout differs
from the last, and its power before the balance was not measured, so the share of
the balance in the core tree's +0.99 mW is not known.

Sign-off
--------

``make release32-signoff SIGNOFF_ARGS=--record`` in the working build:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 355 s
   PASS  clocks       16 of 16 items passed, 448 s
   PASS  bench        16 of 16 items passed, 650 s
   OPEN  mutants      1 of 2 items passed, 802 s
   figures: bench_search_cycles=9350 synth_cells=47044 ... power_mw=33.444 period_ns=6.667 setup_slack_ns=0.30893 hold_slack_ns=0.03738
   SIGNOFF OPEN ranging_modem_short_resets (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   clock_compare: mean arrival at the port registers within 0.100 ns of the release before (clk_core +0.086 clk_fabric -0.027)
   sram_reads: 8 macros, every DOUT pin drives its register alone
   reset_paths: FAIL, 1 paths with negative slack

The last line is the report from both edges of ``core_reset_echoed``, before it was
timed from its rise (above); every other own check and the eight mutant proofs
passed. The record check has nothing to compare in a configuration's first recorded
run. ``make release32-handoff`` then gave ``views-equiv: ... is equivalent to the
RTL`` and ``netlist_bench: the netlist meets the bench and its search bound``.

A clean checkout of commit 0d64140, beside the lock, then ran ``make release10-check
release20-check release30-check release31-check release32-signoff release32-handoff
release32-check release32-reset-paths-cases`` in 33 minutes. Releases 1.0, 2.0, 3.0
and 3.1 rebuilt to their recorded digests, the balance made the same edits, and
release 3.2 rebuilt to ``runs/release-3.2.sha256``. Its sign-off gave the same
figures with ``SIGNOFF OPEN ... 30 passed; open: mutants`` (the record check now
passes 16 of 16), every own check passed with the far-reset paths timed from the
rise, and the hand-off views were equivalent. The last target stopped because it
read release 3.1's extraction from a whole sign-off that the clean checkout had not
run. It now reads the parasitics run that the clock comparison makes, and passed in
the same checkout:

.. code-block:: text

   ok: release31 rejected: reset_paths: 0 registers named u_link.core_reset_echoed
   ok: both edges rejected: u_link.core_reset_echoed  clk_core  setup  -1.088 ns to
       u_sequencer.u_config_tmr_c/g_bank[0].u_bank_gate.u_cell/GATE  hold  0.437 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 3.2
   * - Setup, slow corner, func (shift)
     - +0.226 ns (+1.890 ns)
     - +0.309 ns (+1.734 ns)
   * - Hold, fast corner
     - +0.060 ns
     - +0.037 ns (the fabric reset's removal at ``link_out``'s valid register)
   * - Cells at synthesis, placed
     - 47,133, 63,124
     - 47,044, 62,522
   * - Utilization routed; wire
     - 57.7%; 3.834 m
     - 57.5%; 3.882 m
   * - Power at the workload (typical corner, estimate)
     - 31.945 mW
     - 33.444 mW
   * - Clock skew; port skew; clock slew
     - 245 ps; 125 ps; 87 ps
     - 145 ps; 81 ps; 100 ps
   * - ``clk_core`` mean at the port registers
     - 1.637 ns
     - 1.723 ns (+0.086 ns, ``clk_fabric`` -0.027 ns)
   * - Gating checks, worst setup and hold
     - +0.443 ns, +0.227 ns (476 gates)
     - +0.308 ns, +0.277 ns (444 gates)
   * - SRAM reads, worst; DOUT buffers
     - +0.520 ns; none
     - +0.426 ns; none
   * - Triplet spacing; spare coverage, worst
     - 11.34 um; 91.7 um
     - 11.34 um; 93.1 um
   * - IR drop; DRC, LVS, antennas
     - 0.079%; clean
     - 0.081%; clean
   * - Mutants
     - 24 of 30, control 19 of 20
     - 24 of 30, control 19 of 20, the same seven survivors

What failed and what was not checked
------------------------------------

- The clock skew is 145 ps, 26 ps above release 1.3's 119 ps. The ``clk_core`` mean
  at the port registers has moved by +0.227 ns since release 1.3, each release
  within 0.1 ns of the one before.
- The inbound FIFO's words lost their inferred gates in synthesis, and the cause was
  not traced.
- The mutants' proofs stopped at the command's 20-second CPU limit again, so the
  ``tool:`` row stands for this configuration too.
- The bench places the resets on a 0.16 ns grid of the two clocks and checks the
  planned phases within 0.03 ns. No case holds a word on ``link_out`` through a
  short core reset, and the every-run port check still skips resets that no fabric
  edge sees; the part checks ``link_in_ready`` at F1 to F3 itself, but not
  ``link_out_valid``.
- The bench's strobe count notices a core reset only when a core edge sees the pin
  low. It misses case B's 1.3 ns pulse and comes out right only because no strobe
  came between.
- In test mode the reset synchronizers are bypassed, and a fabric pulse shorter than
  two core cycles can end before the core sees it. Test mode is for scan only.
- ``core_reset_echoed`` is a single flip-flop, not triplicated, like the rest of the
  link crossing.
- ``link_in`` still takes, and discards, words at the first two fabric edges of a
  core reset, as release 3.1 does.
- Not run: the unit proofs of async_fifo and link_crossing, ATPG, the kit's extra DRC
  rules and chip-level IR drop.
