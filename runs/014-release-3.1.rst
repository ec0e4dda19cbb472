Release 3.1: each domain sees the other's reset on its own clock
================================================================

Release 3.1 is release 3.0 with one fix in the link crossing, built again from
synthesis on the release 3.0 outline, pins and pin order and signed off at 6.667 ns
with release 3.0's limits. The RTL is release 3.0's with
``eco/release-3.1/rtl.patch``, the bench gets ``eco/release-3.1/tb.patch``, the
constraints and settings are release 3.0's, and the configuration is
``signoff/ranging_modem_resets.toml``. The ``release31-*`` targets run release
2.0's rules on ``build/release-3.1``.

The fault
---------

In release 3.0 each domain's view of the other's reset fell at once with that
reset. ``u_fabric_up_sync`` was a two-stage cell on ``clk_core`` cleared by the
synchronized fabric reset, so ``fabric_up`` fell between core edges, and the core
halves of both FIFOs built their control clears from it. The inbound FIFO's read
acknowledge, and with it ``in_valid`` of the three parser copies and the gate
latches of the configuration, parser and packet-buffer banks, fell inside a core
cycle. So did the outbound FIFO's ``out_ready`` into the arbiter and the tagger's
read pointer and fill. The fabric side had the mirror fault: ``core_up`` fell at
once with the core reset and cleared the ``link_out`` register and the inbound
FIFO's write control between fabric edges, under a payload processor that samples
``link_out`` against its own clock. Only ``fabric_reset_seen`` went through a
synchronizer. A register that is not in reset could take such a fall inside its
setup and hold window while another register of the same cone missed it.

At the ports, in a simulation without timing, a ``CONFIG_WRITE`` whose payload
reached the parser at the first core edge after ``rst_fabric_n`` fell was lost
without a packet error.

The fix
-------

Each domain now takes the other's reset only through a two-stage synchronizer on
its own clock, for the assertion as well as the release:

- ``u_fabric_up_sync`` synchronizes the fabric reset to ``clk_core`` and has no reset
  of its own. Its output also gives ``fabric_reset_seen``, so the parser, the arbiter
  and both FIFO controls act on one edge, and the separate ``u_fabric_reset_seen_sync``
  is gone.
- ``u_core_up_sync`` is still cleared by the core reset, which can be shorter than
  a fabric cycle, and ``u_core_up_seen_sync`` synchronizes it to ``clk_fabric``.
- The FIFO pointers still clear only while both sides are in reset, so neither new
  synchronizer is cleared by its own domain's reset.

The core now sees a fabric reset at the second ``clk_core`` edge after
``rst_fabric_n`` falls, and the fabric side a core reset at the second ``clk_fabric``
edge, with ``link_in_ready`` and ``link_out_valid`` low from the third. The
interface note (Ranging modem interface, Resets) gives these edges. The reset
crossing entry of the configuration now states both edges, and the FIFO
acknowledges have an entry of their own whose reason covers their fall as well as
their rise. The sign-off's crossing check passes with six of six items.

Synthesis gives 6,540 registers as before (two added, two removed) and 177 clock
gates for 1,385 bits against release 3.0's 175 for 1,377. The enables behind
``out_ready`` that release 3.0 left ungated as late or untimed are now gated.

The bench
---------

The locked bench required ``link_out_valid`` low at every fabric edge of a core
reset, which only an asynchronous path from the core reset can give, and allowed
``link_in_ready`` three fabric cycles. ``eco/release-3.1/tb.patch`` makes every run
require both low from the third fabric edge of a core reset and at every edge of a
fabric reset. It adds the ``reset_edges`` part, which follows the ``resets`` run
(sign-off allows twelve runs, and the design has twelve) and can run alone. It
sends a ``CONFIG_WRITE``, a ``SCHEDULE_WRITE`` and a ``LINK_WRITE`` whose last word
reaches the parser at the first core edge after ``rst_fabric_n`` falls, 4 ns after
the edge before, and reads each back. It checks the second edge as well, checks that
a word due at the third edge is dropped without a packet error, and holds a reply
on ``link_out`` through a core reset. ``make release31-reset-edges-case`` runs the
part on release 3.0's RTL, where it must fail, and on release 3.1's, where it must
pass:

.. code-block:: text

   BENCH FAIL (10 errors)
   ok: release 3.0's RTL rejected: ERROR at 6914640 core cycle 919: CONFIG_WRITE, payload
       at the first core edge after the fabric reset (edge C 874): DETECT reads 00000000
       after the fabric reset, expected 00000016
   BENCH PASS

In a scratch run, not kept in the tree, a copy of the fixed crossing with one more
stage on ``core_up`` failed the every-run check with ``link_out_valid is not low at
fabric edge 3 of the core reset``. All twelve runs pass in the sign-off's bench. The search bound reads
9,350 cycles against release 3.0's 9,349; the difference was not traced.

Layout and timing
-----------------

The layout is a new run of release 3.0's flow from the new netlist, with no
setting changed. Every class keeps positive slack, and the worst path is now in
the lane (``make release31-classes``, sign-off extraction, slow corner):

.. code-block:: text

   release 3.0: Failing endpoints: 0, TNS 0.000 ns, WNS 0.082 ns, 15175 below +7.000 ns
   release 3.1: Failing endpoints: 0, TNS 0.000 ns, WNS 0.223 ns, 15170 below +7.000 ns

.. list-table::
   :header-rows: 1

   * - Class (worst slack, ns)
     - Release 3.0
     - Release 3.1
   * - ports
     - 1.042
     - 0.461
   * - reset recovery
     - 0.585
     - 0.607
   * - SRAM read into wrapper register
     - 0.547
     - 0.520
   * - SRAM inputs
     - 0.820
     - 0.961
   * - copy gate enables
     - 0.082
     - 0.444
   * - unit and inferred gate enables
     - 0.541
     - 0.881
   * - copy next state
     - 0.715
     - 0.895
   * - twiddle multipliers
     - 0.501
     - 0.463
   * - lane and permutation network
     - 0.486
     - 0.223
   * - loader
     - 0.529
     - 0.534
   * - tracking loop and NCOs
     - 0.492
     - 0.500
   * - other: ``u_link``
     - 0.742
     - 0.873
   * - other: ``u_sequencer``
     - 0.329
     - 0.496

The sign-off's timing leaves the clear pins' arcs untimed, so a path from a new
synchronizer through a FIFO control's clear into the core logic is not in these
figures. ``make release31-reset-paths`` times them with the clear arcs enabled.
The worst runs from ``fabric_up`` through the inbound read acknowledge's clear and
``in_valid`` into a configuration copy's gate enable:

.. code-block:: text

   u_link.u_fabric_up_sync.q      clk_core   setup   0.290 ns (slow)  hold 0.193 ns (fast)
   u_link.u_core_up_seen_sync.q   clk_fabric setup   4.802 ns (slow)  hold 0.187 ns (fast)

Without the clear arcs the first reads +1.159 ns. The report fails on release
3.0's layout, which has no such synchronizers, and at a 5.5 ns core period.

The picture gives the worst path of each class:

.. image:: 014-release-3.1.png
   :width: 720
   :alt: The release 3.1 die with the worst setup path of each class drawn through
         its cells, with the classes' worst slacks

Sign-off
--------

``make release31-signoff SIGNOFF_ARGS=--record`` in the working build gave every
figure below. Its gate-level simulation found the patched sources missing, because
the sources were copied again while it ran, and ``signoff run --only gatesim`` in
a folder of its own then passed on the same layout. Every other check passed, the
mutant item stayed open on its ``tool:`` row, and the project's own checks and the
eight mutant proofs passed.

A clean checkout of commit 203bd75, beside the lock, then ran ``make release10-check
release11-check release12-check release13-check release20-check release30-check
release31-signoff release31-handoff release31-check release31-reset-paths-cases`` in
34 minutes with eight threads (exit 0). Releases 1.0 to 3.0 rebuilt to their
recorded digests, and release 3.1 to ``runs/release-3.1.sha256``. Its sign-off gave
the same figures:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   OPEN  mutants      1 of 2 items passed, 798 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_search_cycles=9350 ... power_mw=31.945 period_ns=6.667 setup_slack_ns=0.22607 hold_slack_ns=0.059634 ...
   SIGNOFF OPEN ranging_modem_resets (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
   clock_compare: mean arrival at the port registers within 0.100 ns of the release before (clk_core +0.064 clk_fabric -0.003)
   sram_reads: 8 macros, every DOUT pin drives its register alone
   reset_paths: 2 synchronizers, every path met
   mutant proofs: 8 passed, 0 failed
   views-equiv: build/release-3.1/views/ranging_modem.v is equivalent to the RTL
   netlist_bench: the netlist meets the bench and its search bound
   layout_digest: the DEF and GDS equal the record runs/release-3.1.sha256

The seven survivors' proofs stopped at the command's 20-second CPU limit again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
   * - Setup, slow corner, func (shift)
     - +0.083 ns (+1.562 ns)
     - +0.226 ns (+1.890 ns)
   * - Hold, fast corner
     - +0.070 ns
     - +0.060 ns
   * - Cells at synthesis, placed
     - 47,130, 63,453
     - 47,133, 63,124
   * - Utilization routed; wire
     - 57.8%; 3.888 m
     - 57.7%; 3.834 m
   * - Power at the workload (typical corner, estimate)
     - 31.891 mW
     - 31.945 mW
   * - Clock skew; ``clk_core`` mean at the port registers
     - 229 ps; 1.573 ns
     - 245 ps; 1.637 ns (+0.064 ns, ``clk_fabric`` -0.003 ns)
   * - Gating checks, worst setup and hold
     - +0.082 ns, +0.200 ns
     - +0.443 ns, +0.227 ns (476 gates)
   * - SRAM reads, worst; DOUT buffers
     - +0.547 ns; none
     - +0.520 ns; none
   * - Triplet spacing; spare coverage, worst
     - 11.34 um; 93.3 um
     - 11.34 um; 91.7 um
   * - IR drop; DRC, LVS, antennas
     - 0.087%; clean
     - 0.079%; clean
   * - Mutants
     - 24 of 30, control 19 of 20
     - 24 of 30, control 19 of 20, the same seven survivors

What failed and what was not checked
------------------------------------

- A core reset that lasts less than about two fabric cycles gets no port check in
  the bench, and the bench's "offered word withdrawn" check fires on such a pulse,
  because the word is withdrawn at the third fabric edge after the reset has ended.
  No run drives one in functional mode.
- For two fabric edges after ``rst_core_n`` falls, ``link_in`` still takes words,
  which the core then discards, and ``link_out`` still offers words of a packet
  that the reset cuts. Either needs the core reset at the port between fabric
  edges, which this fix removes.
- The every-run check requires ``link_out_valid`` low from the third edge of a core
  reset in test mode too, where the ``link_out`` register follows the fabric reset
  alone. No run holds a word on ``link_out`` through a test-mode core reset.
- The edges are simulated without timing. In silicon each can come one edge
  later when the reset falls close to an edge of the receiving clock.
- ``link_in_ready`` low until the inbound FIFO is empty again after a core reset
  is not checked in any run.
- The clock skew grew from 229 to 245 ps, and the mean arrival at the core port
  registers moved by +0.064 ns, within the 0.1 ns of the clock comparison.
- Not run: the unit proofs of async_fifo and link_crossing (as for release 3.0),
  ATPG, the kit's extra DRC rules and chip-level IR drop.
