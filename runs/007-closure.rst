Closure after the first sign-off
================================

The first complete sign-off (``runs/006-clean-signoff``) passed 28 checks and left
two items open. Its layout also showed four weaknesses: global routing
over capacity, a setup dip after the clock tree, a deep clock tree, and no ECO stage.
Each was traced to its cause and fixed in the commits from ba9d207 to 90053df. The
layout was rebuilt and judged at each stage, and then signed off from a clean
checkout (below). The layout flow is deterministic at eight threads: the clean
checkout's routed DEF equals the working build's byte for byte.

Global-route overflow
---------------------

At ``runs/006`` global routing left 396 tracks over the derated capacity on 198
edges before detailed routing (``GRT-9010`` after the last incremental route). The
congestion report placed nearly all of it in the east corridor at the lower edge of
the frame bus's stage-one region, with the nets ``frame_in[*]``,
``u_frame.stage_one[*]`` and their buffers. The placer had packed the 137 stage-one
registers and 137 hold cells on their inputs into about 20 rows at the edge of the
region nearest stage two, so the incoming wires, the outgoing wires and the cells'
pin access met in one band of gcells. Widening the corridor alone (80 to 120 um)
only moved the overflow to the bank channel, which had given up the width, and a
shallower region moved it to the region's new edge (490 tracks).

What cleared it, judged at global route after each change:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow before detailed routing
   * - ``runs/006``: placer regions for the frame registers, 80 um corridor, Metal2 derated by 0.65
     - 396 tracks on 198 edges
   * - Frame registers in an array beside their pins, every third row, corridor 100 um
     - 74 tracks, at the mouth of the bank channel and the east end of X2
   * - Soft blockages over the SRAM channels and the corridor beside the banks; Metal2 and Metal3 derated by 0.3, as in the placer's estimate
     - 1 to 5 tracks at SRAM corners and west of ``u_tbank2``
   * - Bank edges on the router's 7.2 um grid, bank channel 146 um, a 40 um free column west of the banks
     - none

The frame registers are placed after the rows are cut around the SRAMs. Placed
before, they kept two rows whole across the SRAMs, whose Metal1 rails then shorted
the SRAMs' obstructions (86 router violations in one trial). The router writes no
congestion report when nothing overflows, so the map after the fix shows the
blockages only.

.. image:: 007-congestion-before.png
   :width: 360
   :alt: Overflow before the fix, in the east corridor and west of the lower bank pair

.. image:: 007-congestion-after.png
   :width: 360
   :alt: No overflow after the fix; soft blockages over the channels in light blue

Timing after the clock tree
---------------------------

``make stage-timing`` reads the stage databases with placement parasitics. At
``runs/006`` setup after the tree was -1.486 ns on 409 endpoints and recovered only
in the repair at global route. The stock report after the tree (``4_cts_final.rpt``,
-2.34 ns) is written before the post-tree hook runs its repair, so it shows the
unrepaired tree.

The region script redraws the triplication regions after every repair, and the next
legalization moved cells up to 931 um into their copy's bands. Three causes were
found by listing the members far from their bands:

- Repair buffers that drive a copy's loads and logic outside the copy were drawn
  into the band with all their loads. They are now split, and a clone at the old
  place takes the outside loads.
- The repeaters on each copy's reset net belong to the copy, and the copy's reset
  synchronizer lay 600 um from the west bands. The synchronizers now sit in their
  copy's west bands, next to the reset pin and the corner where the west zone meets
  X3.
- A cell that carries a sequencer copy's logic into a loop copy was given to the
  loop copy, whose bands lie in the other zone. The copy whose logic the cell
  carries now comes first, and among copies that a cell only feeds, the nearest
  bands win.

.. list-table::
   :header-rows: 1

   * - Setup, clk_core, slow corner
     - ``runs/006``
     - After
   * - After the clock tree (placement parasitics)
     - -1.486 ns, 409 endpoints
     - +0.253 ns
   * - Sign-off, routed
     - +0.189 ns
     - +0.325 ns
   * - Hold at the fast corner, sign-off
     - +0.034 ns
     - +0.036 ns

The repairs now aim 0.2 ns past zero for setup and 0.15 ns for hold, since the
flow's extraction read both about 0.1 ns better than sign-off's. With setup aimed
0.1 ns past zero, sign-off read +0.062 ns (``sample_valid`` into the loader's phase
step), and with hold at 0.1 ns, +0.021 ns at an SRAM data pin.

Clock tree
----------

The tree had 34 levels. ``CTS_BUF_DISTANCE`` of 100 um was raised by the tree
builder to 40 rows (151.2 um, ``CTS-0916``) and repeated along every branch, and
the builder used all buffer and inverter sizes, down to inv_1 and buf_1. IHP SG13G2
needs no set distance. The run took out the distance, gave the
builder buf_4, buf_8 and buf_16, and fixed the ``clk_core`` pin at the middle of the
west edge, so the longest branch ends at the east corners. Clusters stay at eight
sinks, the cells' fanout limit.

.. list-table::
   :header-rows: 1

   * - clk_core
     - ``runs/006``
     - After
   * - Levels, clock buffers
     - 34 (paths 26 to 34), 1,849
     - 9 (paths 6 to 9), 1,020
   * - Insertion at the slow corner, tree builder
     - 1.66 to 2.33 ns
     - 1.05 to 1.57 ns
   * - Register arrival after the tree, slow, placement parasitics
     - 2.317 to 2.460 ns, mean 2.374
     - 1.535 to 1.645 ns, mean 1.583

The four clock gates stay in the tree, and the SRAM clock pins are delayed to within
0.25 ns of the registers' mean (up to three buffers each).

ECO stage
---------

``make eco`` takes the routed design into the flow variant ``eco``. It extracts the
wires, reports every setup, hold, slew, capacitance and fanout violation, repairs
only what fails, legalizes the new and resized cells with the rest locked, reroutes
the touched nets and writes the GDS again. Sign-off and the hand-off views read its
results. On this design it finds no violation and copies the layout unchanged.
``make eco-case`` damages a copy (14 cells downsized on late paths, 5 hold and 2
fanout buffers removed). The stage found 30 violations and left none, with 24 cells
added, 10 resized, 75 nets rerouted and no router violation, and sign-off on the
result passed setup and hold.

Mutants
-------

The bench now checks the read reply latency on every reply, and the loop updates in
the fifth, sixth and seventh cycles after the wrap. The parser-grant mutant that
moved a reply one cycle is caught by ``+test=packets``. The other six survivors
change no output. The command replaces such a mutant only when its proof ends,
and each proof on this design stops at a fixed 20-second CPU limit (``prlimit
--cpu=20`` in its commands); ``patience = 5`` did not change that limit. The item
stays in ``signoff/pending`` with a reason that starts with ``tool:``, and ``make
mutant-proofs`` proves each of the six masked on its smallest unit, in 39 s.

Sign-off from a clean checkout
------------------------------

``make signoff`` in a clean checkout of commit 90053df, with build/ empty, took 31
minutes, layout included:

.. code-block:: text

   PASS  lock design size structure antenna crossings equiv grid placement bench
         parasitics electrical slack corners routing coverage gatesim constrained
         clocks exceptions sdc macros power rtl lvs ir drc goals  (28 checks)
   OPEN  mutants      all 80% (at least 85), control 85%
   FAIL  record       fail power_mw: 45.844, recorded as 47.871 (within 0.957)
                      fail wire_length_um: 3.7731e+06, recorded as 3.6743e+06
   SIGNOFF FAIL ranging_modem (not signed off): 28 passed; failed: record;
         open: mutants

The record holds a run's main figures within 2% of ``runs/signoff.csv``, which held
the figures of ``runs/006``. Power fell by 4% with the smaller clock tree, and the
wire grew by 2.7%. The release run records them again. The project's checks
all passed: scan shift through the eight chains, the four-state run, triplet
spacing (11.34 um), utilization, the clock report and the eight mutant proofs.

Two faults were found after this run and fixed before the release
(``runs/008-release``). The hand-off read-back of the SPEF found one buffer whose
net had no load and so no parasitics: timing-driven placement had buffered a scan
connection, and stitching the chains again left the buffer driving nothing. The
stitch now removes such buffers. With that change sign-off read +0.182 ns on an SRAM
read path, whose wire has 12% more capacitance in sign-off's extraction at the slow
corner than in the flow's, so the repairs now aim 0.3 ns past zero.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``runs/006``
     - This run
   * - Setup, worst (func, slow)
     - +0.189 ns
     - +0.325 ns
   * - Hold, worst (func, fast)
     - +0.034 ns
     - +0.036 ns
   * - Overflow before detailed routing
     - 396 tracks on 198 edges
     - none
   * - Clock latency and skew at the registers (sign-off)
     - 2.333 ns, 0.218 ns
     - 1.507 ns, 0.126 ns
   * - Power at the workload
     - 47.9 mW
     - 45.8 mW
   * - Static IR drop
     - 0.157%
     - 0.073%
   * - Placed cells, cell area
     - 58,781, 893,924 um2
     - 59,010, 895,535 um2
   * - Wire
     - 3.67 m
     - 3.77 m
   * - Mutants, all and control
     - 76.7%, 80.0%
     - 80.0%, 85.0%
