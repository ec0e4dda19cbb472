Integration notes
=================

The modem is one hard block, ``ranging_modem``, on IHP SG13G2. It has one supply pair, two asynchronous clocks with a reset each, and it
passes the transmit frame bus from its north edge to its south edge in two register
stages. We hand it over as GDS, an abstract LEF, Liberty models at the slow, typical
and fast corners, the routed netlist, SPEF, the constraints of both modes and the
order of its scan chains. These notes are for the chip's floorplan, power, clock,
timing and test owners.

Every figure names the run behind it. Release 3.2 (``runs/016-release-3.2``) is
release 3.1 with the link's core halves waiting after a core reset until the fabric
half has seen it, and with the clock tree's leaves balanced, and section Release 3.2
gives what differs from release 3.1. Release 3.1 (``runs/014-release-3.1``) is
release 3.0 with each clock domain seeing the other's reset through a synchronizer
on its own clock, and section Release 3.1 gives what differs from release 3.0.
Release 3.0 (``runs/013-release-3.0``) is
release 2.0's function, outline and pins signed off with the core clock at 150 MHz,
and section Release 3.0 gives what differs from release 2.0. Release 2.0
(``runs/012-release-2.0``) is a new layout of release 1.3's function with register
clock gates, on the same outline and pins, and section Release 2.0 gives what
differs from release 1.3. The sections after it describe releases 1.0 to 1.3.
``runs/011-release-1.3`` is the layout of release 1.3: the release 1.2 layout of
``runs/010-release-1.2`` with a metal-only fix. Release 1.2 is the release 1.1
layout of ``runs/009-release-1.1`` with spare-cell islands added, and release 1.1 is
the release 1.0 layout of ``runs/008-release`` with one functional patch. Each was
built from a clean checkout and signed off whole. Where a figure below moved with a
later release, the latest value is given. Where the sign-off reports no figure, the
scripts named below read it from the routed DEF and from the sign-off's extraction.
Figures that rest on the typical corner alone are marked as estimates.

Release 3.2
-----------

Release 3.2 is built again from synthesis with release 3.1's constraints and
settings, on the same outline, pins and pin order, and signed off at 6.667 ns.
Function, packets, registers, every latency in cycles and the link's reset edges
are release 3.1's.

What changes for the chip:

- Resets. A core reset shorter than a fabric cycle now has the outcome of a longer
  one: words taken on ``link_in`` at the first and second ``clk_fabric`` edges are
  discarded, and a time tag made in the first cycle after the reset is sent whole.
  Longer resets keep release 3.1's edges.
- Clock tree. The ECO stage balances the core clock's leaves on the routed design
  (specification, Leaf balance), so the clock skew is 145 ps against release 3.1's
  245 ps. At the port registers ``clk_core`` arrives 86 ps later and ``clk_fabric``
  27 ps earlier than in release 3.1, within the 0.1 ns that ``make
  release32-clock-compare`` checks. Since release 1.3 the core clock's mean at the
  port registers has moved by +0.227 ns in all, each step within 0.1 ns of the
  release before, so a chip that still times against release 1.3's views must take
  the new ones.
- Power. The workload draws 33.44 mW at 150 MHz (typical corner, estimate) against
  release 3.1's 31.95 mW. Synthesis left the inbound FIFO's words ungated in this
  build, and the tree's larger and added buffers draw more.
- Hand-off. ``make release32-handoff`` writes the views with release 3.0's
  constraints in ``build/release-3.2/handoff``, and ``runs/release-3.2.sha256``
  holds the layout's DEF and GDS digests.

Release 3.1
-----------

Release 3.1 is built again from synthesis with release 3.0's constraints and
settings, on the same outline, pins and pin order, and signed off at 6.667 ns.
Function, packets, registers and every latency in cycles are release 3.0's but
for the link's reset edges.

What changes for the chip:

- Resets. Each domain sees the other's reset at the second edge of its own clock
  after the reset pin falls. After ``rst_core_n`` falls, ``link_in_ready`` and
  ``link_out_valid`` are low from the third ``clk_fabric`` edge, and a word taken
  on ``link_in`` at the first or second edge is discarded. After ``rst_fabric_n``
  falls, the core still takes inbound words at two more core edges. After a core
  reset ends, the link takes two more fabric cycles than in release 3.0 to come
  back. The payload processor may keep its ``link_out`` logic running through a
  core reset, because no port changes between its clock edges.
- Boundary timing. At the port registers ``clk_core`` arrives 64 ps later and
  ``clk_fabric`` 3 ps earlier than in release 3.0, within the 0.1 ns that ``make
  release31-clock-compare`` checks. The clock skew is 245 ps.
- Power. The workload draws 31.95 mW at 150 MHz (typical corner, estimate),
  against release 3.0's 31.89 mW.
- Hand-off. ``make release31-handoff`` writes the views with release 3.0's
  constraints in ``build/release-3.1/handoff``, and ``runs/release-3.1.sha256``
  holds the layout's DEF and GDS digests.

Release 3.0
-----------

The payload runs the block at 133 MHz, and release 3.0 is signed off with
``clk_core`` at 150 MHz (6.667 ns) at the slow corner, so the chip keeps 0.853 ns of
every core period against the delay shift of dose and ageing. Ports, function,
interface, outline, pins and pin order are release 2.0's, and every latency in
cycles is unchanged. The fabric clock (50 MHz), the scan shift clock (25 MHz) and
the port budgets in ns are those of release 2.0.

What changes for the chip:

- Boundary timing. The port budgets count from the mean clock arrival as before.
  At the port registers ``clk_core`` arrives 8 ps later and ``clk_fabric`` 22 ps
  earlier than in release 2.0, within the 0.1 ns that ``make
  release30-clock-compare`` checks. The clock skew is 229 ps, against release 2.0's 167 ps.
- Liberty. The three corners' models are timed with ``constraints/func_fast.sdc``,
  whose crossings, reset ports and cross-clock gate enables are bounded by one core
  period of 6.667 ns. At the chip's 7.52 ns each of these has 0.853 ns more.
- Power. The workload draws 31.89 mW at 150 MHz, and 28.28 mW at 133 MHz from the
  same activity (typical corner, estimates), against release 2.0's 35.869 mW at
  133 MHz.
- Clock gates. 193 more gates clock the tagger's tag queue, the outbound FIFO's
  words, the reply buffer, the schedule and link valid bits, the access owner and
  the tracking loop terms. Every gate takes ``scan_en`` as its test enable, and the
  shift through every chain passes through them.
- Hand-off. ``make release30-handoff`` writes the views of release 2.0's list with
  ``ranging_modem_func_fast.sdc`` and ``ranging_modem_shift_fast.sdc`` in
  ``build/release-3.0/handoff``, and ``runs/release-3.0.sha256`` holds the layout's
  DEF and GDS digests.

Release 2.0
-----------

Release 2.0 builds the function of release 1.3 again from synthesis, with register
clock gates, so that the block draws a fifth less power on the workload
(``runs/012-release-2.0``). Ports, function and interface are release 1.3's. The
outline, pins and pin order are those of the routed release 1.3 DEF, and the
sign-off's [frozen] check holds all four to it (4 of 4 passed), so the chip
floorplan takes the block into the release 1.3 footprint unchanged. The cells,
wiring, clock tree and scan order are new. The chip must therefore take release
2.0's LEF, Liberty, netlist, parasitics and constraints together and time the block
again. The figures are from the recorded sign-off in the working build, on the
layout of commit 555f473 (``build/release-2.0/signoff``), and from the power
breakdown of its instance power (``make release20-power-breakdown``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
   * - Power at the workload, typical corner (estimate)
     - 46.15 mW
     - 35.87 mW
   * - Flip-flops, clock tree, clock gates, other logic, SRAMs
     - 25.48, 10.90, 0.01, 4.80, 4.96 mW
     - 18.30, 7.68, 0.50, 4.43, 4.96 mW
   * - Leakage at the typical corner
     - 13.5 uW
     - 13.5 uW
   * - Static drop, worst rail
     - 0.070%
     - 0.071% (0.85 mV)
   * - Setup slack, worst (``func``, slow corner; ``shift``, slow and fast corners)
     - +0.351 ns; +2.148 ns, +5.474 ns
     - +0.279 ns; +2.170 ns, +5.456 ns
   * - Hold slack, worst (``func`` and ``shift``, fast corner)
     - +0.099 ns, +0.116 ns
     - +0.081 ns, +0.130 ns
   * - ``clk_core`` mean arrival at the flip-flops, slow, typical and fast corners
     - 1.501, 0.956, 0.648 ns
     - 1.566, 1.012, 0.690 ns
   * - ``clk_core`` mean arrival at the port registers, slow corner
     - 1.496 ns
     - 1.565 ns
   * - ``clk_fabric`` mean arrival at the flip-flops, slow, typical and fast corners
     - 0.610, 0.388, 0.265 ns
     - 0.704, 0.452, 0.308 ns
   * - Clock skew, port skew
     - 119 ps, 44 ps
     - 167 ps, 90 ps

By unit, the sequencer falls from 10.32 to 5.52 mW, the tracking channel from 4.93
to 1.90 mW, the transform engine from 8.22 to 7.12 mW and the link crossing from
3.22 to 2.35 mW. The frame stages (4.92 mW) and the tagger (3.48 mW) stay near
release 1.3's, since their registers have no gate.

The port budgets count from the mean arrival as before, and the block's Liberty
gives the new values. At the port registers ``clk_core`` arrives 69 ps and
``clk_fabric`` 96 ps later than in release 1.3, within the 0.1 ns that ``make
release20-clock-compare`` checks. The clock skew is 167 ps, above release 1.3's
119 ps.

Where the gates are
~~~~~~~~~~~~~~~~~~~

The block has 287 clock gates, all ``sg13g2_slgcp_1``, and 4,373 of its 6,540
registers are behind one:

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Registers behind them
   * - Unit gates (``u_loader_gate``, ``u_transform_gate``, ``u_peak_gate``, ``u_track_gate``), as in release 1.3
     - 4
     - 2,192 directly
   * - Inferred by synthesis below a unit gate: transform engine, loader, tracking channel, peak search
     - 71, 13, 10, 6
     - 568, 95, 76, 48
   * - Inferred by synthesis on ``clk_core``: the table access registers, the outbound arbiter, the sequencer's sums and products
     - 48
     - 359
   * - Inferred by synthesis on ``clk_fabric``: the inbound FIFO's words
     - 33
     - 264
   * - The copies' gates, one for each bank of at most eight bits (3 in a parser copy, 7 in a configuration or sequencer state copy, 17 in a loop copy)
     - 102
     - 771

A copy's gates, compares and gated clocks are its own and sit in its bands. A copy
loads exactly in the cycles in which its next state differs from its state, so it
holds release 1.3's values in every cycle, upsets included (specification, section
Clock gates of the copies).

These registers have no gate:

- enables that depend on a value from the other clock, through the link FIFOs'
  synchronized status or the fabric reset's synchronizer: the tagger's tag queue
  (484 bits), the sequencer's reply buffer and link table (about 590), the core side
  of the outbound FIFO (314) and 200 registers of the tracking channel. Synthesis
  cannot time such an enable against its gate's clock, so these keep their
  recirculating multiplexers and are clocked every cycle.
- registers without a load enable: the frame bus stages, the lane pipeline and the
  bank read registers
- synchronizers and reset synchronizers

``runs/012-gates.png`` shows every gate and every register by the gate nearest
above it.

Scan through the gates
~~~~~~~~~~~~~~~~~~~~~~

Every gate's test enable is ``scan_en``, as on the unit gates. While ``scan_en`` is
high every gate is open, so shifting clocks every chain. The scan shift simulation
passes through all eight chains with the 287 gates in their clock paths. In a
capture cycle (``scan_en`` low, ``test_mode`` high) a gated register loads only when
its functional enable is high, so the test tools must model ``sg13g2_slgcp_1`` with
``scan_en`` as its test enable. The chains are 887, 886, 887, 887, 887, 886, 887 and
333 flip-flops long, in a new order given by ``scan_chains.txt``.

The spare islands are placed at floorplan time: 326 islands (31 for each copy in the
west zone, 22 for each copy in X3, 167 plain) of 5,868 cells. No spare is used, so
the test owner takes all of them off the fault list with their tie cells. The 652
spare flip-flops are on no chain, and their clocks are tied.

Hand-off
~~~~~~~~

``make release20-handoff`` writes, reads back and collects release 2.0's views in
``build/release-2.0/handoff``:

- ``ranging_modem.gds`` and the abstract ``ranging_modem.lef``
- ``ranging_modem_slow.lib``, ``ranging_modem_typ.lib`` and ``ranging_modem_fast.lib``
- ``ranging_modem.v`` and ``ranging_modem_physical.v``
- ``ranging_modem_slow.spef``, ``ranging_modem_typ.spef`` and ``ranging_modem_fast.spef``
- ``ranging_modem_func_low_power.sdc`` and ``ranging_modem_shift_low_power.sdc``,
  release 2.0's modes with the gates' crossing ends
- the reference model (``model/``), ``triplet_spacing.txt`` (11.34 um between
  copies, with each copy's gates, enable logic and gated-clock buffers in its
  cone), ``scan_chains.txt``, ``spare_map.csv`` (every spare free) and
  ``MANIFEST.txt``

There is no mask change list, since every mask is new. On the recorded layout the
views were written and read back, the hand-off netlist is equivalent to the patched
RTL, both modes' constraints give the same endpoint slacks as the source
constraints, and the netlist bench takes 9,349 cycles. The set was collected with
its manifest, and ``runs/release-2.0.sha256`` holds the layout's DEF and GDS
digests.

Release 1.3
-----------

Release 1.3 changes two behaviours and no port (``runs/011-release-1.3``). A pulse
on ``epoch_strobe`` of any width makes one time tag, in its first high cycle, and a
``CONFIG_WRITE`` to ``STATUS`` clears ``packet_errors`` and ``dropped_tags``. The
rules are in the specification (sections Strobe pulses and Status counters) and the
interface note (section Clearing the status counters). It is a metal-only fix on
the routed release 1.2 database: no cell is added, removed, moved or resized, and the
base layers, fill, Metal5, Via4 and the top metals are the release 1.2 masks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Cells placed, spares used
     - 64,878, none
     - 64,878, 107
   * - Setup slack, worst (``func``, slow corner; ``shift``, slow and fast corners)
     - +0.352 ns; +2.149 ns, +5.490 ns
     - +0.351 ns; +2.148 ns, +5.474 ns
   * - Hold slack, worst (``func`` and ``shift``, fast corner)
     - +0.099 ns, +0.116 ns
     - +0.099 ns, +0.116 ns
   * - ``clk_core`` mean insertion delay at the registers, slow corner
     - 1.501 ns
     - 1.501 ns
   * - Power at the workload, typical corner (estimate), of which leakage
     - 46.13 mW, 13.5 uW
     - 46.15 mW, 13.5 uW
   * - Static drop, worst rail
     - 0.070%
     - 0.070%

The clear reaches the error counters through their registers' scan inputs, so their
next-state paths are those of release 1.2. The worst slack of each mode and corner
stays within 0.02 ns of release 1.2; ``shift`` setup at the fast corner moves most,
where a path inside the block loses 15 ps of its 5.5 ns. The block's port timing is
unchanged.

Masks to re-cut
~~~~~~~~~~~~~~~

Only Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 change. The hand-off's
``mask_changes.csv`` compares every GDS layer with release 1.2, with its shape counts
and status (changed or same), and is read back against both GDS files by ``make
release13-masks``. The base-layer masks and Via4 to TopMetal1 are reused.

Spares used
~~~~~~~~~~~

The fix uses 107 spares in 29 islands. The hand-off's ``spare_map.csv`` gains two
columns: ``status`` (``free``, ``used`` or ``tie``) and, for a used spare, the net
that its output drives (``fix13_<copy>_scan<bit>`` for an error bit's scan input,
``fix13_<copy>_d<bit>`` for a counter bit's next state, ``fix13_clear_<copy>`` for a
copy's clear, ``fix13_strobe_*`` for the tagger, and ``*_n0``, ``*_n1`` inside a
gate of two or three cells). Each copy's clear comes from its own parser's decode
and drives only its own counters through two ``buf_4`` of its own band; no net is
shared between copies. The previous-strobe register is ``spare_i072_dff1``, clocked
by ``spare_i072_buf0``, a new leaf on the parent net of ``strobe_1``'s ungated
``clk_core`` leaf. It has no reset; its ``RESET_B`` stays on its island's tie-high.

Scan chains
~~~~~~~~~~~

The previous-strobe register is stitched into chain 0 between
``u_track.u_loop_tmr_c/state[134]`` and ``u_track.u_loop_tmr_a/state[135]``, with
its scan enable from the ``scan_en`` buffer of its successor. Chain 0 is now 887
flip-flops long, the other seven keep the lengths of release 1.2, and
``scan_chains.txt`` in the hand-off gives the new order.

The clear of each copy is ORed with ``scan_en`` and drives the scan enable of 22
of the 24 error-count registers (copy b's bit 13 and copy c's bit 15 keep theirs).
While ``scan_en`` is high these shift as before; their scan inputs now come through
a gate (a MUX2, or a NAND2-type gate and an inverter) that passes the chain link
while ``scan_en`` is high and gives the event or a zero while it is low. So the 22
chain links pass one or two gates, and in a capture cycle whose state decodes a
``CONFIG_WRITE`` to ``STATUS`` the error counters load zero or the cycle's events,
as in operation. The test tools must read the chain through these gates with
``scan_en`` as the shift control, as the hand-off's chain order does.

Test of the spares
~~~~~~~~~~~~~~~~~~

The used spares are logic under test and stay on the fault list. The test owner must
take off it the 4,287 unused logic spares, the 1,690 tie cells and the 44 input pins
of used spares that are still tied (for example a MUX2's first input where it gives
a scan input a zero). The unused spare flip-flops are on no chain, as in release 1.2.

Release 1.2
-----------

Release 1.2 changes no function and no port. It adds 338 spare-cell islands to the
routed release 1.1 database, so that later fixes can change the metal and via masks
only (``runs/010-release-1.2``). No release 1.1 cell moved, was resized or removed,
and no release 1.1 connection changed. The islands add 6,084 cells, about 91,400 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Cells placed, cell area
     - 58,794, 896,388 um2
     - 64,878, 987,765 um2
   * - Utilization of the core
     - 54.4%
     - 57.7%
   * - Setup and hold slack, worst (``func``)
     - +0.362 ns, +0.098 ns
     - +0.352 ns, +0.099 ns
   * - Shift setup and hold slack, worst
     - +2.158 ns, +0.114 ns
     - +2.149 ns, +0.116 ns
   * - ``clk_core`` mean insertion delay at the registers, slow corner
     - 1.496 ns
     - 1.501 ns
   * - Power at the workload, typical corner (estimate), of which leakage
     - 46.09 mW, 12.5 uW
     - 46.13 mW, 13.5 uW
   * - Static drop, worst rail
     - 0.070%
     - 0.070%

Spare cells
~~~~~~~~~~~

Each island is one fixed group of 18 cells, named ``spare_<island>_<role>``: two
scan flip-flops of the block's own type (``sg13g2_sdfrbpq_1``, ``dff0`` and
``dff1``), one ``sg13g2_buf_4`` (``buf0``, the clock tree's leaf type), two
inverters, two NAND2, two NOR2, one AOI22, one OAI21, one MUX2, one XOR2, four
tie-low cells (``lo0`` to ``lo3``) and one tie-high cell (``hi0``). Every input is
tied within its island: ``RESET_B`` high, every other input low, the clock pins
included. No tie drives more than eight pins. The outputs are open. Spares are
dont_touch in the database, are not clock tree sinks and are on no scan chain.

An island named ``i<nnn>`` is plain. An island named ``i<nnn>a``, ``b`` or ``c``
lies in a band of that copy of a triplication zone (the regions ``tmr_west_*`` and
``tmr_x3_*``) and belongs to that copy's region. Its cells must only be used for
that copy's logic, so that the 10 um between the copies stays as the bands give
it. Where a position holds islands of all three copies in one band period (45
positions), they share a number.

The hand-off's ``spare_map.csv`` lists every spare: island, instance, cell, x and y
of its placement origin in um, orientation as in the DEF, and band (``-`` for a
plain island). ``make release12-map`` writes it from the final database and reads it
back against the routed DEF both ways. In release 1.2, 172 islands are plain and
166 lie in the copies' bands. Every register outside the triplicated copies has an
island within 90 um, Manhattan, centre to centre. Eleven registers of the copies
have no island of their own copy within 100 um (worst 132.6 um), because their
bands have no free room for one near them (``runs/010-release-1.2``).

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix after release 1.2 takes spare cells and changes only the masks of Metal1 to
TopMetal2 and their vias. Cells, places, fill and the base layers stay as they are,
which the fix's own sign-off configuration checks with the [frozen] kind
``base_layers`` against the release 1.2 DEF. A fix must:

- take a spare's inputs off its tie net and leave the tie driving the rest, and use
  an island of the right copy for any change to triplicated state, with the same
  change made in the other two copies' islands
- make a new clock leaf from an island's ``buf_4`` where a flip-flop needs a clock,
  because the tree's leaves already drive the fanout limit of eight, and feed it from
  the input net of a neighbouring leaf as release 1.1 did
- stitch a used spare flip-flop into the nearest scan chain of its clock domain:
  scan input from the previous flip-flop, the next flip-flop's scan input from its
  output, and scan enable from the ``scan_en`` net where a buffer has a free load.
  The chain order (``scan_chains.txt``) is then issued again with the new length,
  so that the block keeps full scan
- leave ``RESET_B`` of a used flip-flop on a reset net of its domain, or on its
  island's tie-high net where the function has no reset

The project's chain check leaves out spare flip-flops whose clock is still tied,
and fails on a spare flip-flop that is clocked but on no chain.

Test of the spares
~~~~~~~~~~~~~~~~~~

The spares are not testable: their inputs are tied and their outputs open. For
release 1.2 the test owner must take every cell of ``spare_map.csv`` off the fault
list (release 1.3 keeps its used spares on it, above). The 6,084
spares have 11,154 tied input pins (10,478 low, 676 high) and 4,394 open outputs,
so their pins alone carry 31,096 stuck-at faults that no pattern can detect. The
676 spare flip-flops are not scan cells of any chain, and the eight chains keep the
lengths of release 1.1 (table below).

Release 1.1
-----------

Release 1.1 adds one bit to the ``TIME_TAG`` header, bit 18, ``lock_lost``. The
processor must not difference the carrier phase of a tag that has it set against the
previous tag that it received. The rule is in the interface note (Ranging modem
interface, Outbound packets) and the specification (section Loss of lock). Release
1.0 sends the bit as zero, so software written for release 1.1 must not take a zero
from a release 1.0 block as a promise of continuous lock. Nothing else at the ports
changes: no port, packet length, register or latency.

The patch leaves the outline, the pins, the power grid, every release 1.0 cell's place
and the clock tree's cells as they were. It adds 62 cells and removes 16
(``runs/009-release-1.1``), and the abstract's pins and blockages are those of release
1.0. These figures moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Flip-flops, all on scan chains
     - 6,533
     - 6,539
   * - Scan chain 2, chain 3
     - 886, 886
     - 891, 887
   * - Cells placed, cell area
     - 58,748, 895,633 um2
     - 58,794, 896,388 um2
   * - Setup and hold slack, worst
     - +0.360 ns, +0.095 ns
     - +0.362 ns, +0.098 ns
   * - Power at the workload, typical corner
     - 46.0 mW
     - 46.1 mW

Outline and pins
----------------

.. list-table:: Outline
   :header-rows: 1
   :widths: 34 44 22

   * - Figure
     - Value
     - Run
   * - Outline (die), origin at its lower-left corner
     - 1,839.36 x 1,587.60 um, 2.920 mm2
     - runs/005-rtl-freeze
   * - Core, inside the supply ring
     - 1,799.04 x 1,542.24 um from (20.16, 22.68)
     - runs/005-rtl-freeze
   * - Utilization, routed
     - 54.4% (895,633 um2 of cells and 612,430 um2 of SRAM)
     - runs/008-release
   * - Cells
     - 48,984 at synthesis (46,728 logic cells), 58,748 placed without fill, 6,533 flip-flops
     - runs/008-release
   * - Signal pins
     - 384, on Metal2 at the north and south edges and Metal3 at the east and west edges, 0.20 x 0.72 um each
     - runs/008-release

The ports follow the floorplan of the specification (Crosslink receive ranging modem,
Floorplan):

- the sample stream, ``epoch_strobe``, ``clk_core`` and ``rst_core_n`` on the west
  edge, towards the timing unit, with ``clk_core`` within 10 um of the middle of the
  edge (its centre at y = 784.14 um, the middle at 793.80 um), where the block's
  clock tree starts
- the packet links, ``clk_fabric`` and ``rst_fabric_n`` on the east edge, towards the
  payload processor
- ``frame_in`` on the north edge and ``frame_out`` on the south edge, over the same
  x span in the east corridor, so the transmit path runs straight through the block
- the scan and test ports on the south edge, west of the corridor

The tables below are generated from the routed DEF. A span is the range of pin
centres along the edge, in um from the outline's lower-left corner. The pin placer
ordered each bus by the block's placement and not by bit number. The chip must therefore
connect each pin by its name in the LEF and must not assume bit order along an edge.

.. include:: pin_map.rst

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal (1.08 V at the
slow corner, 1.32 V at the fast). The SRAMs' array supply ``VDDARRAY`` is joined to
``VDD`` inside the block, and the chip sees no third net. The grid (``flow/pdn.tcl``)
has:

- Metal1 rails of 0.44 um along each row
- vertical TopMetal1 straps of 4.0 um over the full height, from y = 8.68 to
  1,578.92 um, in 24 pairs at a pitch of 75.6 um, with ``VSS`` to the west and ``VDD``
  8.0 um east of it (centres from ``VSS`` at x = 33.76 um to ``VDD`` at
  x = 1,780.56 um)
- a ring of 4.0 um on Metal5 (horizontal) and TopMetal1 (vertical) around the core,
  ``VDD`` outside ``VSS``
- Metal5 straps over the SRAMs only, three pairs of 3.0 um at a 40 um pitch on each
  macro, joined to the SRAMs' Metal4 supply pins
- one short strap pair in the gap between ``u_sbank0`` and ``u_sbank1`` and one
  between ``u_schedule`` and ``u_links``, which the grid generator adds there

The TopMetal1 straps, the ring's vertical sides and the short pairs are the block's
supply pins (last table of the pin map, from the routed DEF of ``runs/008-release``).

Landing the chip's grid
~~~~~~~~~~~~~~~~~~~~~~~

TopMetal2 belongs to the chip. Its preferred direction is horizontal, across the
block's vertical straps, and the straps run the full height of the block, so a
TopMetal2 strap of the chip's grid meets every TopMetal1 strap of its net wherever it
crosses the block and can land TopVia2 on each of them. We ask the chip for:

- at least one ``VDD`` and one ``VSS`` TopMetal2 strap across the whole width of the
  block in every 300 um of its height
- TopVia2 on every crossing with a TopMetal1 strap of the same net

The block's drop figure treats each TopMetal1 strap as an ideal source over its
whole length. The drop along a strap between the chip's crossings is therefore in the
chip's share. With the highest strap current (2.42 mA, ``runs/008-release``) and the 0.021
ohm per square that sign-off takes for TopMetal1, a strap fed only at its two ends
would drop 2.5 mV (0.21%) at its middle. Crossings every 300 um keep that below
0.1 mV.

Static drop and the block's share
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification allows a static drop of 3% per rail (36 mV at 1.2 V), and the drops
of the chip and the block add. The block proposes to take 0.5% (6 mV) per rail and to
leave 2.5% (30 mV) to the chip. This split is the block's proposal only and has not
been agreed with the chip's power owner. The measured drop is less than a sixth of
the proposed share. The margin is for the fast corner's higher power and for activity
above the workload's average, which were not analysed.

.. list-table:: Power, currents and static drop (estimates, typical corner only)
   :header-rows: 1
   :widths: 36 40 24

   * - Figure
     - Value
     - Run
   * - Power over the workload run, typical corner (1.2 V, 25 C)
     - 46.0 mW (91.5 uJ in 1.99 ms)
     - runs/008-release
   * - Clock network, registers, other logic, SRAMs
     - 10.8, 25.4, 4.8 and 5.0 mW
     - runs/008-release
   * - Current in each rail
     - 38.4 mA
     - runs/008-release
   * - Current in each TopMetal1 strap
     - 0.63 to 2.42 mA (ring sides 0.41 to 1.34 mA, short straps below 0.01 mA)
     - runs/008-release (IR report)
   * - Static drop on ``VDD``
     - 0.070% (0.83 mV), worst at (1,754, 881) um
     - runs/008-release
   * - Static drop on ``VSS``
     - 0.065% (0.78 mV), worst at (1,746, 877) um
     - runs/008-release
   * - The block's proposed share of the 3%
     - 0.5% (6 mV) per rail, not yet agreed
     - these notes

The block's figure covers the path from the TopMetal1 straps to the supply pins of
every cell and SRAM: TopVia1, the ring, the Metal5 straps over the SRAMs, the via
stacks and the Metal1 rails. It does not include:

- the chip's share, which is TopMetal2, TopVia2, the TopMetal1 straps between the
  chip's crossings, the pads and the package
- dynamic drop, because the analysis is static with the workload's mean current
- glitch power, because the activity comes from a simulation without cell delays
- the slow and fast corners, because power was analysed at the typical corner only
- the SRAMs' internal grids, because each SRAM is a black box whose current enters at its
  supply pins

The power, current and drop figures are estimates. They rest on the typical corner
alone, and the SRAMs' share on the scalar energies per access of the kit's SRAM
Liberty. The kit has SRAM Liberty at all three corners (1.08 V 125 C, 1.2 V 25 C,
1.32 V -55 C), and the timing figures below are therefore not estimates. Note that the fast SRAM view is
characterized at -55 C and stands in for the -40 C fast corner of the standard cells.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 12 28 22 22

   * - Clock
     - Port
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - west, middle
     - 7.52 ns (133 MHz), 40 ns in shift
     - 0.25 ns
     - 0.05 ns
   * - ``clk_fabric``
     - east
     - 20 ns (50 MHz), 40 ns in shift
     - 0.6 ns
     - 0.05 ns

The two clocks are asynchronous. Each crossing inside the block is a Gray-coded
pointer or a two-stage synchronizer, bounded to one core period. The chip therefore
needs no phase or frequency relation between them. The block's constraints add 5% derates for
on-chip variation.

The ``clk_core`` tree starts at the pin in the middle of the west edge and has at
most nine levels of buf_4, buf_8 and buf_16, with the four clock gates inside it.
``clk_fabric`` has a separate tree from the east edge. The table gives the clock arrival
at every clock pin, without derates, from ``scripts/clock_report.tcl`` (one corner a
session) on the routed DEF with the sign-off's extraction of that corner. The
flip-flops' figures are taken from the sign-off's timing reports, since the clock
report counts the SRAMs among the registers, and their means equal the sign-off's
clock reference. The port registers are the flip-flops at which a path from a
data input ends or from which a path to a data output starts.

.. list-table:: Clock insertion delay from the pin, without derates (ns)
   :header-rows: 1
   :widths: 16 22 16 20 12 14

   * - Corner
     - ``clk_core`` flip-flops, min / mean / max
     - ``clk_core`` SRAMs
     - ``clk_fabric`` flip-flops, min / mean / max
     - Port registers, farthest from the mean (core, fabric)
     - Run
   * - Slow, 1.08 V 125 C
     - 1.431 / 1.492 / 1.545
     - 1.240 to 1.392
     - 0.600 / 0.610 / 0.621
     - 0.042, 0.011
     - runs/008-release
   * - Typical, 1.2 V 25 C
     - 0.908 / 0.950 / 0.994
     - 0.788 to 0.884
     - 0.381 / 0.388 / 0.398
     - 0.028, 0.009
     - runs/008-release
   * - Fast, 1.32 V -40 C
     - 0.613 / 0.644 / 0.679
     - 0.537 to 0.601
     - 0.258 / 0.265 / 0.273
     - 0.023, 0.008
     - runs/008-release

All port budgets in the block's constraints count from the mean clock arrival at
the block's flip-flops, not from the clock pin, and so do the slacks of the sign-off.
The chip's clock tree must therefore take each clock pin as a sink with the mean
insertion delay of the table at the slow corner, and balance the chip's registers that launch into the block or
capture from it to the pin's arrival plus that delay. A tree builder that reads the
block's Liberty models finds the block's delay on each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path`` and balances to it. Any other
must be given the mean of the table.

The block's delay on ``clk_core`` more than doubles from the fast corner to the
slow. A chip tree that matches it at the slow corner but scales
differently shows the difference as port skew at the other corners, so the chip
should balance at the slow corner and check the fast and typical ones. Inside the
block the registers at the ports (621 on ``clk_core``, 311 on ``clk_fabric``) lie
close to the mean, as the last column shows. The SRAM clock pins arrive up to
0.25 ns before the mean, which the sign-off's setup and hold checks include.

Port budgets and the frame bus
------------------------------

The budgets are the chip's share of each port path, counted from the mean clock
arrival. Inputs may change at the clock edge (a minimum delay of 0 ns) and outputs
need no hold time outside the block. The slacks are the block's margin inside, with
the specification's uncertainty and 5% derates.

.. list-table:: Budgets and slack inside the block (runs/008-release)
   :header-rows: 1
   :widths: 34 12 24 15 15

   * - Ports
     - Clock
     - Budget outside the block
     - Setup slack, slow
     - Hold slack, fast
   * - ``sample_data``, ``sample_valid``, ``epoch_strobe``
     - ``clk_core``
     - arrive 3.0 ns after the clock
     - +0.360 ns
     - +0.141 ns
   * - ``frame_in``
     - ``clk_core``
     - arrive 3.8 ns after the clock
     - +2.138 ns
     - +0.153 ns
   * - ``frame_out``
     - ``clk_core``
     - needed 3.4 ns before the next edge
     - +2.891 ns
     - +0.211 ns
   * - ``link_in_data``, ``link_in_first``, ``link_in_valid``, ``link_out_ready``
     - ``clk_fabric``
     - arrive 9.0 ns after the clock
     - +7.250 ns
     - +0.169 ns
   * - ``link_out_data``, ``link_out_first``, ``link_out_valid``, ``link_in_ready``
     - ``clk_fabric``
     - needed 9.0 ns before the next edge
     - +8.517 ns
     - +0.265 ns
   * - ``rst_core_n``, ``rst_fabric_n``
     - none
     - 7.52 ns from the pin to the synchronizers
     - +4.681 ns (recovery)
     - not timed
   * - ``scan_in``, ``scan_out`` in shift
     - both
     - 16 ns each way (40% of 40 ns)
     - +22.279 ns
     - +0.114 ns
   * - Chains in shift, register to register
     - both
     - none
     - +2.158 ns
     - +0.126 ns

The slacks are the worst of each port group in the sign-off's timing reports (mode
``func``, or ``shift`` for the scan rows). The table is that of release 1.0. No port
path runs through a cell of the release 1.1 patch. The release 1.1 sign-off gives the
same worst output slacks (``frame_out``, +2.891 ns and +0.211 ns), and the other rows
were not derived again for it. The block's worst setup path of all starts
at ``sample_valid``, so the sample stream's budget is the one that the chip must
hold most strictly.

The 137-bit frame bus enters at ``frame_in`` and leaves at ``frame_out`` two
``clk_core`` cycles later. Both stages are plain registers without reset
(``u_frame``), so the bus keeps running through a core reset. Each stage is placed as
a fixed array beside its pins, stage one below the north pins and stage two above the
south pins, in every third row, so that the two rows between are left to the input
and hold buffers of the bus. The 137 wires between the stages run once down the east
corridor.

.. list-table:: Frame bus stages
   :header-rows: 1
   :widths: 12 22 30 22 14

   * - Stage
     - Registers
     - Placed (lower-left corners, um)
     - Rows and depth
     - Run
   * - One
     - ``u_frame.stage_one[136:0]``
     - x 1,649.28 to 1,800.48, y 1,357.02 to 1,561.14
     - 19 rows at a pitch of 11.34 um, 207.9 um down from the core's top edge
     - runs/008-release
   * - Two
     - ``u_frame.frame_out[136:0]``
     - x 1,649.28 to 1,800.48, y 22.68 to 226.80
     - 19 rows at a pitch of 11.34 um, 207.9 um up from the core's bottom edge
     - runs/008-release

A row holds seven registers where the rows are cut short beside ``u_sbank1`` and
``u_links`` and their 40 um halos, and ten below or above them. The last row of each
stage, the farthest from its pins, holds two.

Derates and the timing views
----------------------------

The block was signed off with 5% derates for on-chip variation on cell and net
delays (0.95 early, 1.05 late), and the chip must apply the same 5% derates to the
block's Liberty models. The models' clock-to-output arcs are written without the
derates, and the chip's derates on cell delays cover them. The setup and hold arcs
of the input ports already include the derates, so the chip must not derate those
checks a second time.

The models count each port delay from the clock at the block's clock pin, and the
block's clock tree latency is inside them. They also give that latency on each clock
pin as ``min_clock_tree_path`` and ``max_clock_tree_path``. A chip that times the
block through its models therefore adds no latency of its own for the block's tree.
The budgets and slacks above count from the mean arrival at the flip-flops instead,
so the two agree only when the chip's tree is balanced as the Clocks section asks.

The hand-off SPEF files of the slow, typical and fast corners are the same, because
the kit's extraction rules (the platform's rcx rules) have one model. The corners
differ in their cells only. Note that the sign-off's extraction, with the same
rules, took 12% more wire capacitance at the slow corner and 12% less at the fast
corner than at the typical one (655.7, 585.4 and 515.2 pF in ``runs/008-release``).
A chip that wants the sign-off's margins must scale the block's wire capacitance the
same way.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-stage
synchronizer in their domain. The chip may assert either at any time and in any
order, and needs no sequencing between them. A reset may be asserted while the
clocks are stopped, as at power-up, but both clocks must run before it is released,
because the release and the flushing of the FIFOs take clock edges. The full
behaviour is in the interface note (Ranging modem interface, Resets). In short:

- A core reset alone clears the sequencer, the configuration, the valid bits of the
  schedule and link table, the search and tracking state and the time-tag count. The
  frame bus keeps running. ``link_in_ready`` and ``link_out_valid`` are low from the
  third fabric edge after the fall, and a packet being sent may be cut. The payload
  processor must then load the schedule and the link table again.
- A fabric reset alone clears the fabric halves of both FIFOs. The core takes inbound
  words for two more core edges. Configuration, tables and the running slot are kept,
  and new packets wait in the core's queues.

Each domain takes the other's reset through a two-stage synchronizer on its own clock,
for the assertion as well as the release.

The reset pins have no clocked budget. They are bounded to the synchronizers as in
the table of budgets and have no hold relation, so the chip may drive them from any domain.

Test
----

``test_mode`` and ``scan_en`` are static and must be held low in functional operation,
which is what the functional constraints assume. For shifting both are high, both
clock ports carry the 25 MHz shift clock, and both resets are held high, because with
``test_mode`` high they reach every register's clear pin directly. ``scan_en`` opens
all clock gates. Each ``scan_out`` is the last flip-flop of its chain gated with
``scan_en``, so it is low in functional operation.

.. list-table:: Scan chains (runs/009-release-1.1)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flip-flops each
     - Ports
   * - 0, 4, 6
     - ``clk_core``
     - 886
     - ``scan_in[k]`` to ``scan_out[k]``
   * - 1, 5
     - ``clk_core``
     - 885
     - ``scan_in[k]`` to ``scan_out[k]``
   * - 2
     - ``clk_core``
     - 891
     - ``scan_in[2]`` to ``scan_out[2]``
   * - 3
     - ``clk_core``
     - 887
     - ``scan_in[3]`` to ``scan_out[3]``
   * - 7
     - ``clk_fabric``
     - 333
     - ``scan_in[7]`` to ``scan_out[7]``

All 6,539 flip-flops of the block are scan flip-flops on these chains, no link of a
chain inverts, and no chain ends on a synchronizer's first stage. The order of each
chain from ``scan_in`` to ``scan_out``, with the cell and place of every flip-flop, is
in ``scan_chains.txt`` of the hand-off views, which ``scripts/scan_order.py`` writes
from the routed DEF. Release 1.1 put its five new tagger flip-flops at positions 241
to 245 of chain 2 and its lost-tag flag at position 749 of chain 3. Shift timing is in
the table of budgets above.

While the chains shift, the frame stages and the registers behind the link outputs
shift scan data too, so ``frame_out`` and the link outputs toggle in test mode. The
chip's transmit path and payload processor must ignore them then.

SRAM test pins
~~~~~~~~~~~~~~

The SRAM wrappers (``rtl/sram_256x32.sv``, ``rtl/sram_256x48.sv``,
``rtl/sram_256x64.sv``) tie the macros' test and setting pins with tie cells inside
the block. None of them reaches a port.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Pins
     - Tied to
     - Effect
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - 0
     - The built-in test port is off
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - all 0
     -
   * - ``A_DLY``
     - 1
     - The kit's recommended internal timing
   * - ``A_BM``
     - all 1
     - Every bit is written
   * - ``A_MEN``
     - enable and not ``test_mode``
     - Held low in test mode, so shifting never writes an SRAM

The chip therefore cannot test the SRAM arrays through their test port, and scan
does not reach into them. ``u_schedule`` and ``u_links`` can be written and read back
through the schedule and link packets on the fabric link. The six bank SRAMs are
reached only through a search, whose result the reference model predicts.

Keep-outs and the abstract
--------------------------

The abstract LEF (``ranging_modem.lef`` of the hand-off views) is written from the
routed database. It gives the outline of the block, the
signal pins on Metal2 and Metal3 at the edges with their antenna areas, and the
supply pins on TopMetal1, and it obstructs Metal1 to TopMetal1 over the whole
outline. The chip therefore:

- routes nothing on Metal1 to TopMetal1 over the block, and may use TopMetal2 there
  for its grid and for signals
- reaches each signal pin from outside the outline on the pin's layer
- lands its grid on the TopMetal1 supply pins from TopMetal2, as above

The block's rows start 20.16 um inside its outline in x and 22.68 um in y, and only
the supply ring and the wires from the pins lie in that margin, so the block needs no
placement halo for its rules. The chip must still leave room at the pin spans for
its wires to fan in. The 137 frame pins on each of the north and south edges stand as
close as 0.96 um, two Metal2 tracks.

The block's GDS carries no metal fill, and its metal density was not checked. Fill
and the density check over the block's outline are left to the chip.

Open and waived items
---------------------

The whole sign-off of ``runs/008-release`` passed 28 checks and gave SIGNOFF OPEN, and
so did those of release 1.1 and release 1.2 with their own configurations
(``runs/009-release-1.1``, ``runs/010-release-1.2``), so no release is signed off.
The one open item of the sign-off command in each is the mutant score below. The run
wrote its main figures to ``runs/signoff.csv``, which later runs are held to. The
search goal is met, since the workload's search takes 9,349 cycles with two
multipliers and the locked bound for two is 11,000. The project's checks (scan
shift, four-state, triplet spacing, utilization, clock report and the mutant proofs)
passed on the same layout. On release 1.2 the spare-cell map read-back and the chain
lengths passed as well, and the spare coverage report failed as listed below.
Release 2.0's recorded sign-off passed 29 checks and gave SIGNOFF OPEN with the
mutant score as its one open item, and its own checks, the spare coverage included,
passed (``runs/012-release-2.0``).

.. list-table::
   :header-rows: 1
   :widths: 56 16 28

   * - Item
     - State
     - Source
   * - The bench catches 24 of 30 mutants (80%, at least 85% asked) and 19 of 20 in
       control (95%). The six survivors change no output. Five lie in one triplicated
       copy or its reset synchronizer and are outvoted by the other two, and one is
       the loader's saturation bit, which changes no value. ``make mutant-proofs``
       proves each of them masked on its smallest unit. The sign-off command replaces
       none of them, because each of its proofs stops at a fixed 20-second CPU
       limit.
     - open, listed as a fault of the command (``tool:``)
     - signoff/pending, runs/008-release
   * - Release 2.0: the bench catches 23 of 30 mutants (77%) and 18 of 20 in control.
       The nine survivors are proved masked by ``make release20-mutant-proofs``
     - open, listed as a fault of the command (``tool:``)
     - signoff/pending, runs/012-release-2.0
   * - Release 1.2: eleven registers of the triplicated copies have no spare island of
       their own copy within 100 um (worst 132.6 um), because their bands have no two
       free runs for the island's flip-flops near them. The project's spare coverage
       report fails on them.
     - open, listed in signoff/pending (``spare_coverage``)
     - runs/010-release-1.2
   * - DRC ran without the kit's extra rules, which take over an hour at this size,
       and without the density check. The GDS has no metal fill.
     - waived for the block, fill at the chip
     - runs/008-release
   * - The SRAMs are black boxes in DRC and LVS, checked only through the kit's views
     - as delivered by the kit
     - runs/008-release
   * - The kit's stricter antenna deck (every gate taken as without a diode) is not part
       of the flow. It ran once by hand on the release 1.3 GDS with no violation; the
       earlier releases' GDS were not run
     - checked by hand for release 1.3 only
     - runs/011-release-1.3
   * - Equivalence and the RTL check hold with ``scan_en`` and ``test_mode`` low only.
       377 of 21,643 compare points rest on 64 random runs of 20,000 cycles.
     - partial
     - runs/008-release
   * - The crossing check covers structure only, and the shift mode was not searched
     - partial
     - runs/008-release
   * - Power and drop at the typical corner only, static, without glitch power
     - estimate
     - runs/008-release
   * - The capture cycle (``test_mode`` high, ``scan_en`` low) is timed in neither
       mode, and no test patterns have been generated
     - unchecked
     - these notes
   * - The SRAM arrays cannot be tested from the ports
     - by design
     - ``rtl/sram_*.sv``
   * - The block's proposed share of 0.5% per rail of static drop
     - to be agreed with the chip's power owner
     - these notes
