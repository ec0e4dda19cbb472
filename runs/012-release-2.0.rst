Release 2.0: register clock gating, a new implementation on the release 1.3 outline
===================================================================================

Release 2.0 builds the function of release 1.3 again, from synthesis to GDS, with
register clock gates, to cut the workload power by at least a fifth. The RTL is
release 1.3's with one patch on the triplicated copies (``eco/release-2.0``), and
the bench and model are release 1.3's. The layout keeps the release 1.3 outline,
pins and pin order. The configuration is ``signoff/ranging_modem_low_power.toml``,
with release 1.0's limits, the release 1.3 die area and a workload power of at most
36.9 mW. Everything is built under ``build/release-2.0`` by the ``release20-*``
targets, and ``make release20-signoff`` runs the sign-off, the project's checks and
the mutant proofs.

Four whole sign-off runs were made in the working build. The last, on the layout of
commit 555f473, was recorded (``SIGNOFF_ARGS=--record``, figures committed in
546088e) and gives every release 2.0 figure below unless another run is named. Its
report is ``build/release-2.0/signoff/report.json`` and its log
``build/release-2.0/signoff-run.log``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 245 s
   OPEN  mutants      1 of 2 items passed, 1233 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent); ... [open: tool: ...]
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... power_mw=35.869 period_ns=7.52 setup_slack_ns=0.27901 hold_slack_ns=0.081416 ...
   SIGNOFF OPEN ranging_modem_low_power (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

A clean checkout of commit ee0ab56 then ran ``make release10-check release11-check
release12-check release13-check release20-signoff release20-handoff release20-check``
in 75 minutes with eight threads. Releases 1.0 to 1.3 rebuilt to their recorded
digests, and the release 2.0 layout rebuilt to the DEF and GDS recorded in
``runs/release-2.0.sha256``. Its sign-off gave the same figures as the recorded run:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1788 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent); ... [open: tool: ...]
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=35.869 period_ns=7.52 setup_slack_ns=0.27901 hold_slack_ns=0.081416 ...
   SIGNOFF OPEN ranging_modem_low_power (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
   clock_compare: mean arrival at the port registers within 0.100 ns of the release before (clk_core +0.069 clk_fabric +0.096)
   triplet_spacing: every pair of copies at least 10.00 um apart (smallest 11.34 um)
   spare_coverage: every register within 100.00 um of an island, worst u_track.u_loop_tmr_a/state[37]$_DFF_PN0_ 92.60 um from island i169a (tmr_west_a)
   mutant proofs: 10 passed, 0 failed
   layout_digest: the DEF and GDS equal the record runs/release-2.0.sha256

The project's own checks, the mutant proofs, the hand-off with its read-backs and
equivalence (EQUIVALENT) and ``make release20-check`` all passed, and the command
exited with status 0. The nine survivors' proofs were again stopped by the command's
20-second CPU limit with empty logs. The mutant item of the earlier releases was
tried again in a fresh clone of commit 68b515f, under release 1.0's configuration
(CI's function run) and with ``signoff run --only mutants`` under those of releases
1.1 and 1.3. Each gave 24 of 30 caught, and every one of the seven survivors' proofs
stopped at the same limit with an empty log, so their ``tool:`` rows stand.

The estimate
------------

Before synthesis, ``make release20-estimate`` priced every bank of registers that
share an enable and a clock, from release 1.3's routed netlist, its sign-off power
per instance and the workload activity, with the kit's Liberty power of
``sg13g2_slgcp_1``. A gate with its enable shut costs 2.91 uW at 133 MHz, so one
register pays for its gate up to an enable duty of 0.228, two up to 0.512 and eight
up to 0.899. Synthesis was therefore allowed banks of a single register.

.. list-table:: Estimate (release 1.3 inputs) against the measured breakdown of the recorded sign-off
   :header-rows: 1

   * - Group
     - Banks
     - Registers
     - Release 1.3 (mW)
     - Estimated saving (mW)
     - Measured
   * - Enable banks worth a gate
     - 218
     - 2,997
     - 14.324
     - 13.284
     - 1,410 bits gated by 181 inferred gates
   * - Enable banks left ungated by the estimate
     - 50
     - 139
     - 0.424
     - 0
     -
   * - Triplicated copies
     - 12
     - 771
     - 5.360
     - 4.747
     - 771 registers behind 102 gates
   * - Registers without a load enable
     - \-
     - 2,633
     - 9.243
     - 0
     -
   * - Block
     -
     -
     - 46.152
     - 18.031 (28.121 mW left)
     - 10.283 (35.869 mW left)

The estimate counts neither the multiplexers that gating removes nor the clock tree
above the leaves. It missed by 7.7 mW because synthesis gated only 1,410 of the 2,997
enable registers that it took as gated (below). By unit
(``build/release-2.0/power_breakdown.txt``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimated saving (mW)
     - Release 1.3 (mW)
     - Release 2.0 (mW)
     - Measured saving (mW)
   * - ``u_sequencer``
     - 8.135
     - 10.320
     - 5.516
     - 4.804
   * - ``u_track``
     - 3.237
     - 4.926
     - 1.901
     - 3.025
   * - ``u_tagger``
     - 3.060
     - 3.565
     - 3.480
     - 0.085
   * - ``u_link``
     - 2.484
     - 3.215
     - 2.351
     - 0.864
   * - ``u_transform``
     - 0.854
     - 8.224
     - 7.124
     - 1.100
   * - ``u_loader``, ``u_peak``
     - 0.198, 0.063
     - 0.880, 0.674
     - 0.700, 0.606
     - 0.180, 0.068

Synthesis and the enables left ungated
--------------------------------------

Synthesis infers gates from the registers' enables with ``sg13g2_slgcp_1``
(``tools/synth_low_power.tcl``, ``make release20-synth``), with the copies excepted.
With the constraints' exception on the two reset inputs it gated 264 of the 3,020
enable bits: gating skips every register whose clear is untimed. The script
therefore times the reset release as an input of its own clock, with the same
one-period bound, for synthesis only, and 1,407 bits were gated. Bounded to eight
registers a gate, the cells' fanout limit (commit c54424e), synthesis reports 181
gates for 1,410 bits (264 of them keep a multiplexer), no gate for 353 bits in sets
too small, and 733 bits with an enable that it takes as late or untimed
(``tools/README.rst``, Notes).

The ungated enables are those that depend on a value from the other clock, through
the link FIFOs' synchronized status or the fabric reset's synchronizer: the
tagger's tag queue (484 bits, whose ``tag_pop`` comes from the outbound arbiter and
so from ``out_ready`` and ``fabric_reset_seen``), the sequencer's reply buffer and
link table (about 590), the core side of the outbound FIFO (314) and 200 registers
of the tracking unit. Synthesis counts a value that a register of the other clock
sends as unknown. These were tried in ``build/r20-dev``, each without a change in
the gated bits: the core period relaxed to 15 ns, the crossing exceptions or the
hold false paths removed, and three other settings of the gating command. With
``tag_pop`` tied low in a test copy of the RTL, 464 of the tag queue's bits were
gated. No change to the RTL was made for this, since the plan allows only the patch
on the copies.

The copies' gates
-----------------

The patch first gave each copy one gate, opened when the copy's whole next state
differs from its state (commit 6090f0c). At global route the loop copies' enables
missed by 0.35 ns: a 136-bit compare must settle before the clock reaches a gate
that sits above a 0.4 ns tree. Each copy now has a gate for every bank of at most
eight bits, with the bank's own compare (commit c697f6e): 102 gates, that is 3 in a
parser copy, 7 in a configuration or sequencer state copy and 17 in a loop copy.
That left -0.01 ns at global route, and setup was met after routing.

``make release20-copy-proofs`` proves each patched module equal to release 1.3's
from any register state, with its gates taken as enables (4 of 4 by k-induction).
Its bad case drops the top bit from the loop copy's bank compares:

.. code-block:: text

   track_loop_copy: FAIL, counterexample in cycle 2 after reset: ready 0x0 in release 1.3 against 0x1 in release 2.0, ...
   copy gate proofs: 0 of 1 proved

The enables of the configuration and parser copies' gates are reached from the
inbound FIFO's words. They were timed against the core clock from the fabric clock
and missed by 4.6 ns. ``constraints/gates.tcl`` makes them crossing ends with the
one-period bound of the copies' own registers, in release 2.0's own modes
(``constraints/func_low_power.sdc`` and ``shift_low_power.sdc``).

Floorplan, pins and islands
---------------------------

The core keeps release 1.0's size (1,799.04 x 1,542.24 um). The compares make a loop
copy 25,523 to 25,755 um2 against 22,348 to 22,620 um2 in release 1.0. At half of
their bands they would need 22 periods of the west zone, which has 21, so the copies
may fill 53% of their bands. The pin constraints of release 1.0 leave the places to
the pin placer, which moved 104 pins in the first pass, and the frozen check of
``signoff-dev`` failed on pins and pin order. ``flow/pins_release13.tcl`` is now
written from the routed release 1.3 DEF (``make release20-pins``), and all 384 pins
match.

The spare islands are worked out from the plan (``scripts/spare_floorplan.py``) and
fixed before global placement: 31 a copy in the west bands, 22 a copy in X3 and 167
plain, 326 islands of 5,868 cells and 88,133 um2. The starting utilization is
51.2%, derived in the specification (section Floorplan) and held between 50.5% and
52% before the floorplan stage runs. The placed design stands at 56.5% and the
routed one at 57.7%. On the routed DEF every register has an island within 100 um,
a copy's register one of its own copy (``build/r20-final-checks.log``):

.. code-block:: text

   distance percentiles (um): 50% 51.57, 90% 78.38, 99% 86.43, 100% 92.60
   tmr_west_a                             138     92.60  u_track.u_loop_tmr_a/state[37]$_DFF_PN0_, i169a
   tmr_x3_c                               121     83.80  u_sequencer.u_state_tmr_c/state_q[43]$_DFF_PN0_, i205c
   untriplicated                         5763     87.79  u_link.u_inbound.storage[3][21]$_DFFE_PP_, i037

Clock tree
----------

The tree builder takes each gate as a sink and builds the tree below it for its bank
alone. A gate under a unit gate takes the place of a buffer level (unit gate, three
buffers, gate, leaf), so its registers sit as deep as the ungated ones beside them.
The mean arrival of ``clk_core`` was brought down in three steps, here at global
route and the slow corner, with placement parasitics:

- The root buffer of ``clk_core`` was left 170 um from its pin, where the rows were
  full. Its port wire (47 fF) added 0.112 ns to every register. Moved beside the pin
  after the tree is built (``flow/post_cts_low_power.tcl``), the mean arrival fell
  from 1.782 to 1.661 ns. Release 1.0 has 1.551 ns at the same stage.
- With the islands fixed before placement, the mean arrival was 1.566 ns.
- Each leaf whose pins span 120 um or less is made one size smaller after the tree
  (first 80 um, 571 of 752 leaves, then 120 um, commit 23bfaf5). The mean arrival
  moved to 1.569 ns, and the worst clock pin slew stayed at 0.136 ns.

On the layout of 23bfaf5 the sign-off gave a mean arrival of 1.501 ns, as in release
1.3. The final layout, whose regions also hold the copies' gate enables (section
Triplet spacing), has 1.643 ns at global route and 1.566 ns at sign-off, 65 ps above
release 1.3. Its clock skew is 167 ps against release 1.3's 119 ps, and its worst
clock slew 86.8 ps. The layout log of the final run gives:

.. code-block:: text

   clock roots: clkbuf_0_clk_core moved beside clk_core
   clock roots: clkbuf_0_clk_fabric moved beside clk_fabric
   leaf buffers: 556 made smaller

``make release20-clock-compare`` reads both releases with their own sign-off
extraction at the slow corner. The means at the port registers stay within the
0.1 ns limit:

.. code-block:: text

   clock       registers        count      mean      mean   change      spread      spread
                          before/after    before     after               before       after
   clk_core    ports        622/622       1.496     1.565   +0.069       0.078       0.167
   clk_core    all         6215/6215      1.501     1.566   +0.065       0.311       0.337
   clk_fabric  ports        311/311       0.611     0.707   +0.096       0.021       0.115
   clock_compare: mean arrival at the port registers within 0.100 ns of the release before (clk_core +0.069 clk_fabric +0.096)

The gates' enables are checked on their own in every mode and corner
(``make release20-gating-checks``, with the sign-off's extraction,
``build/release-2.0/reports/gating_checks.txt``). Every one of the 287 gates has a
timed enable:

.. code-block:: text

   mode   corner  setup ns   hold ns  gates  parasitics
   func   slow       0.467     0.523    287  build/release-2.0/signoff/parasitics/slow_1p08V_125C.spef
   shift  slow       2.170     0.523    287  build/release-2.0/signoff/parasitics/slow_1p08V_125C.spef
   func   typ        1.966     0.291    287  build/release-2.0/signoff/parasitics/typ_1p20V_25C.spef
   shift  typ        4.260     0.291    287  build/release-2.0/signoff/parasitics/typ_1p20V_25C.spef
   func   fast       2.814     0.167    287  build/release-2.0/signoff/parasitics/fast_1p32V_m40C.spef
   shift  fast       5.456     0.167    287  build/release-2.0/signoff/parasitics/fast_1p32V_m40C.spef
   setup worst   0.467 ns at u_sequencer.u_state_tmr_c/g_bank[1].u_bank_gate.u_cell/GATE, 0 gates below zero

.. image:: 012-gates.png
   :width: 720
   :alt: The die with the four unit gates, the inferred gates and the copies' gates,
         each register coloured by the gate nearest above it, and close views of the
         west zone and of the copies in channel X3

The picture is made from the routed DEF of the final layout by ``make
runs/012-gates.png`` (``scripts/gate_picture.py``). It shows 4 unit gates, 102 copy
gates and 181 inferred ones, with 4,373 of the 6,540 registers behind a gate. The
ungated registers in the middle of the west half are the tagger's, those in the
south-west corner the link table's valid bits and those at the east end of X3 the
core side of the outbound FIFO. The frame stages in the east corridor have no
enable.

Triplet spacing
---------------

The project's spacing check counts each copy's gates, the logic that only their
enables use and the buffers of their gated clocks in that copy's cone. On the layout
of 23bfaf5 it failed: 0.00 um between copies of the sequencer state and of the loop,
8.27 um between two configuration copies, and 349 cone cells within 10 um of another
copy's cone.

.. code-block:: text

   u_sequencer.u_state_tmr_*           824/700/758   a-b     0.00  u_sequencer.u_state_tmr_a/remap17451, u_sequencer.u_state_tmr_b/state_q[10]$_DFF_PN0_  TOO CLOSE
   u_track.u_loop_tmr_*             2331/2151/2258   b-c     0.00  u_track.u_loop_tmr_b/remap17536, u_track.u_loop_tmr_c/state[47]$_DFF_PN0_  TOO CLOSE

The triplication regions (``flow/tmr_regions.tcl``) followed a copy's flip-flops
back through their data and reset pins, and skipped the gates' enable pins. The 182 cells
that repair added on the copies' gate enables (73 ``remap*``, 102 ``rebuffer*``,
7 ``fanout*``) therefore belonged to no region and were placed outside their copies'
bands, some beside another copy's cells. The regions now also follow the enable of
a gate inside a copy (commit 555f473). On the final layout they hold 13,701 cells
after the repair at global route, and no cell joins two copies. Releases 1.0 to 1.3
have no gate inside a copy, and each rebuilt to its recorded DEF and GDS digest with
the change (``make release10-check`` to ``release13-check`` in the working build,
14 minutes).

.. list-table:: Smallest distance between copies (um), project's spacing check
   :header-rows: 1

   * - Triplet
     - Layout of 23bfaf5
     - Final layout (555f473)
   * - ``u_sequencer.u_config_tmr_*``
     - 8.27
     - 11.34
   * - ``u_sequencer.u_parser_tmr_*``
     - 11.34
     - 11.34
   * - ``u_sequencer.u_state_tmr_*``
     - 0.00
     - 11.34
   * - ``u_track.u_loop_tmr_*``
     - 0.00
     - 11.34
   * - Cone cells within 10 um of another copy's cone
     - 349
     - 0

On the final layout the smallest distance is 11.34 um, the three rows between bands
of different copies. The cones hold 10,882 cells, among them the 102 gates, 1,160
enable cells and 111 gated-clock buffers
(``build/release-2.0/reports/triplet_spacing.txt``).

Power
-----

``make release20-power-breakdown`` splits the sign-off's power per instance
(``scripts/power_breakdown.py``), as ``make release13-power-breakdown`` does for
release 1.3 (``build/release-2.0/power_breakdown.txt``):

.. code-block:: text

   group                  cells       mW  share
   flip-flops              7192   18.304  51.0%
   clock tree buffers      1104    7.678  21.4%
   clock gates              287    0.500   1.4%
   other logic           145825    4.432  12.4%
   SRAM macros                8    4.955  13.8%
   total                 154416   35.869

The clocked share of a gate is its gated clock's edges over those of the clock
above it, from the workload activity:

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Registers
     - Clocked share, median and highest
   * - Copies: configuration, parser, loop
     - 21, 9, 51
     - 147, 54, 408
     - below 0.0005 in all
   * - Copies: sequencer state
     - 21
     - 162
     - 0.0005, 0.1239 (banks 0 and 2, the timers)
   * - Inferred on ``clk_core`` and on ``clk_fabric``
     - 48, 33
     - 359, 264
     - 0.0000 and 0.0010, at most 0.0010
   * - Inferred below ``u_transform_gate``
     - 71
     - 568
     - 0.3354, 0.6521
   * - Inferred below ``u_loader_gate``, ``u_peak_gate``, ``u_track_gate``
     - 13, 6, 10
     - 95, 48, 76
     - 0.0755, 0.0141, 0.0001; at most 0.1699
   * - Unit gates
     - 4
     - 2,192 directly
     - 0.3097, 0.3372

Where a gate and an estimated bank hold mostly the same registers (9 gates), the
clocked share equals the estimate's duty to four places, but for one. The link
table's link number bank (estimate E246) was priced at 0.9997 from the polarity of
its enable and left out by the estimate; synthesis gated it, and its gate is clocked
in 0.01% of cycles. The sequencer state copies' busiest banks run at 0.1239, which is
the lower bound that the estimate gave for a whole copy.

Sign-off runs
-------------

Each run is a whole sign-off in the working build on the layout named in its
column. The power groups are those of the breakdown.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-dev``
     - ``signoff-dev2``
     - Layout of 23bfaf5
     - Final, ``signoff``
   * - Layout
     - commit bac8d12, no islands, root buffer where the tree builder left it
     - commit bec397e, islands at floorplan, root buffer moved, leaves up to 80 um smaller
     - commit 23bfaf5, leaves up to 120 um smaller (674)
     - commit 555f473, regions hold the copies' gate enables (556 leaves smaller)
   * - Verdict
     - FAIL, 26 passed: mutants, frozen (pins, pin order), exceptions (two without a reason), goals, record
     - FAIL, 28 passed: mutants, goals, record
     - OPEN, 29 passed: mutants (listed)
     - OPEN, 29 passed: mutants (listed)
   * - Power (mW)
     - 37.879
     - 36.901
     - 36.700
     - 35.869
   * - Flip-flops, clock tree (mW)
     - 18.48, 9.49
     - 18.35, 8.52
     - 18.344, 8.343
     - 18.304, 7.678
   * - Setup, hold (ns)
     - +0.032, +0.084
     - +0.249, +0.091
     - +0.383, +0.076
     - +0.279, +0.081
   * - ``clk_core`` mean arrival, slow (ns)
     - 1.668
     - 1.502
     - 1.501
     - 1.566
   * - Clock skew (ps)
     - 246
     - 181
     - 182
     - 167

In ``signoff-dev2`` the internal power of the 539 ``buf_2`` leaves was 1.14 mW
against 1.88 mW for ``buf_4``. The clock tree of the final layout has 1,104 buffers
against 1,251 on the layout of 23bfaf5.

The recorded run took 21 minutes. The project's checks that ``make
release20-signoff`` runs after it read its layout and its extraction, and all passed
(``build/r20-final-checks.log``, ``build/release-2.0/reports``): the scan shift
through every chain, the four-state run, the gate check, the triplet spacing, the
spare coverage, the floorplan check, the chain order, the clock comparison and the
gating checks above.
The chains are 887, 886, 887, 887, 887, 886, 887 and 333 flip-flops long, and the
652 spare flip-flops stay off them with their clocks tied. ``make
release20-mutant-proofs`` proved each of the nine survivors masked on its smallest
unit (10 proofs).

.. code-block:: text

   287 clock gates on the clocks of the chains, 287 opened by scan_en
   scan_shift: all 8 chains shift
   four_state: link_in_ready, link_out_valid, link_out_first and scan_out known at every edge
   triplet_spacing: every pair of copies at least 10.00 um apart (smallest 11.34 um)
   check_copy_gates: pass, every copy clocked from its own gates alone, no inferred gate inside a copy, no gate or net shared between copies
   mutant proofs: 10 passed, 0 failed

``make release20-handoff`` wrote, read back and collected the views in
``build/release-2.0/handoff`` (76 files in its manifest). The hand-off netlist is
equivalent to the patched RTL, the parasitics and both modes' constraints read back
with every endpoint slack equal to the source constraints', and the netlist bench
takes 9,349 cycles. The DEF and GDS digests are in ``runs/release-2.0.sha256``, which
``make release20-check`` compares.

.. list-table:: Release 1.3 (``runs/011-release-1.3``) and release 2.0
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
   * - Power at the workload, typical corner (estimate)
     - 46.152 mW
     - 35.869 mW
   * - Flip-flops, clock tree, gates, other logic, SRAMs
     - 25.476, 10.899, 0.013, 4.804, 4.961 mW
     - 18.304, 7.678, 0.500, 4.432, 4.955 mW
   * - Clock tree buffers, clock gates
     - 1,073, 4
     - 1,104, 287
   * - Cells at synthesis, placed (spares of them)
     - 49,111, 64,878 (6,084)
     - 48,059, 64,008 (5,868)
   * - Cell area, utilization routed, at the start
     - 987,765 um2, 57.7%, 47.9% (release 1.0)
     - 988,868 um2, 57.7%, 51.2%
   * - Setup, ``func`` slow; ``shift`` slow and fast
     - +0.351; +2.148, +5.474 ns
     - +0.279; +2.170, +5.456 ns
   * - Hold, ``func`` and ``shift`` fast
     - +0.099, +0.116 ns
     - +0.081, +0.130 ns
   * - ``clk_core`` mean arrival, slow corner (all registers, port registers)
     - 1.501, 1.496 ns
     - 1.566, 1.565 ns
   * - Clock skew, port skew, worst clock slew
     - 119 ps, 44 ps, 63 ps
     - 167 ps, 90 ps, 87 ps
   * - Wire, wire capacitance at the slow corner
     - 3.904 m, 687.5 pF
     - 3.901 m, 659.9 pF
   * - Static IR drop, worst rail
     - 0.070%
     - 0.071%
   * - Triplet spacing
     - 11.34 um
     - 11.34 um
   * - Spare island, worst distance
     - 132.6 um (11 registers beyond 100 um)
     - 92.6 um
   * - Mutants caught, control
     - 80%, 95%
     - 77%, 90%

Release 1.3's ECO targets (cells added, moved and resized, the frozen base layers
and clock tree, slack within 0.02 ns, the mask list) do not apply to a new layout
and are not in the configuration. Its [frozen] table holds ports, pins, pin order
and outline to the release 1.3 DEF (4 of 4 passed).

What failed on the way
----------------------

- The first sign-off, ``signoff-dev``, measured 37.879 mW against 36.9, with about
  1,600 enable bits ungated, a mean clock arrival of 1.668 ns and 104 pins moved.
  The pins from release 1.3, the moved root buffer, the islands at floorplan time
  and the smaller leaves followed. The second, ``signoff-dev2``, missed the goal by
  1 uW (36.901 mW), and the leaves up to 120 um were then made smaller too.
- One gate per copy, with a compare over the whole copy, missed the enable's setup
  by 0.35 ns at global route (above).
- Gates driving their banks' registers with no buffer between gave clock slews of
  0.99 ns and arrivals up to 3.85 ns, and were dropped.
- ``buf_2`` offered to the tree builder as a leaf gave a mean arrival of 1.811 ns and
  -0.78 ns of setup at global route, and was dropped for the resizing after the
  tree.
- The third sign-off, on the layout of 23bfaf5, met the power goal (36.700 mW), but
  the triplet spacing failed at 0.00 um, and the hand-off stopped at its spacing
  report. The regions were corrected (section Triplet spacing) and the layout made
  again.
- The first clean-checkout run, at commit 546088e, rebuilt releases 1.0 to 1.3 to
  their digests and gave the same sign-off verdict, but the clock comparison
  stopped there (exit status 2): it read release 1.3's parasitics from a release
  1.3 sign-off, which a clean checkout has not run. Since ee0ab56 the comparison
  extracts them with ``signoff --only parasitics`` when they are missing.
- The enables that synthesis would not gate stayed ungated after every setting
  tried (section Synthesis and the enables left ungated). The final layout meets the
  goal with 1.0 mW to spare.

Not checked
-----------

- The capture cycle through the gates (``scan_en`` low with ``test_mode`` high) is
  timed in neither mode, and no test patterns were generated.
- Power, as for the earlier releases, is at the typical corner only and without
  glitch power, which the gates' enables may add.
- The mutant item stays a ``tool:`` row in ``signoff/pending``: the nine survivors'
  proofs stopped at the command's 20-second limit, and the project's proofs are a
  stand-in.
- No bench case drives an upset into a copy's gate latch.
- The rise of the mean clock arrival from 1.501 ns on the layout of 23bfaf5 to
  1.566 ns on the final layout was not traced to its cause.
