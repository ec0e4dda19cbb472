Release 1.3: one tag per strobe pulse and clearable status counters, a metal-only fix
=====================================================================================

Release 1.3 makes two changes as one metal-only fix on the routed release 1.2
database. A strobe pulse of any width now makes one time tag, in its first high
cycle, and a ``CONFIG_WRITE`` to ``STATUS`` clears the error and dropped-tag
counters with no event lost. The RTL, bench and model changes are patches in
``eco/release-1.3`` on top of release 1.1's (``make release13-src``), the layout is
the release 1.2 ``eco/6_final.odb`` with spares connected, and the sign-off
configuration is ``signoff/ranging_modem_metal.toml``. No cell is added, removed,
moved or resized, and only Metal1 to Metal4 and Via1 to Via3 change.

The patch netlist
-----------------

``scripts/metal_patch.py`` cuts the change at nets of the routed release 1.2
netlist, listed in ``eco/release-1.3/cut_nets.txt``: each copy's voted address bits
and configuration-write terms, its event nets and the dropped-tag net, and the
tagger's first strobe stage. The counters' present next-state nets are taken from
their registers. Per copy, the decode is an AOI22 for both address bits high, a NAND2
with the write term and an AOI22 as the final NOR or inverter (four gates in copy a,
whose write term is three nets, three in b and c). Two ``buf_4`` beside the decode
drive the clear, eight loads each. Each of the sixteen counter bits gets the clear
at its next-state input: the three bits that take the event of the clear's cycle
(dropped-tag bit 0, error bits 0 and 1) through a MUX2, the others through an
inverter and NOR2, an XOR2 as inverter and an OAI21, or a MUX2 with its second input
low. The tagger gets the previous-strobe register (a spare flip-flop with
``RESET_B`` left on its island's tie-high), an inverter and a NOR2 in front of
``strobe_1``, and the island's ``buf_4`` as a new leaf.

.. code-block:: text

   patch netlist: 94 cells in 29 islands
     sg13g2_a22oi_1       6
     sg13g2_buf_4         7
     sg13g2_inv_1         23
     sg13g2_mux2_1        22
     sg13g2_nand2_1       4
     sg13g2_nor2_1        23
     sg13g2_o21ai_1       4
     sg13g2_sdfrbpq_1     1
     sg13g2_xor2_1        4
   islands of band -: 2 (i072 i073)
   islands of band tmr_x3_a: 10 (i200a i203a i204a i206a i207a i208a i210a i213a i220a i225a)
   islands of band tmr_x3_b: 8 (i204b i206b i207b i210b i211b i219b i226b i228b)
   islands of band tmr_x3_c: 9 (i200c i204c i205c i206c i207c i210c i211c i213c i220c)
   rewired pins: 50, new nets: 94
   touched nets of release 1.2: 147, routed again whole: 146, kept with a new branch: clknet_6_34__f_clk_core
   touched nets routed whole with held-layer shapes: 0

Each copy takes 29 to 31 spares in 8 to 10 islands of its own band, against the
plan's 25 to 35 in six to nine. ``make release13-patch-equiv`` applies the patch's
connections to the unrouted release 1.2 database and proves the result equivalent to
a synthesis of the patched RTL (EQUIVALENT). The same job on a patch whose decode
read address bit 1 in place of bit 0 in all three copies reported NOT-EQUIVALENT. A patch with the event nets of error bits 0 and 1 swapped was
reported equivalent, correctly: the clear is taken with a payload word, and the
parser counts errors only with headers and stray words, so no packet error can fall
in the clear's cycle.

Spares and their distances
--------------------------

Each gate takes the nearest free spare of its type in its own copy's band (plain
islands for the tagger), in the order decode, clear buffers, counter bits 0 to 15,
passing over a spare whose used inputs sit on a tie net with Metal5 shapes and the
two spares listed in the cut table. ``build/release-1.3/patch/spares.csv`` lists
every used spare with the logic it serves and its distance to the nearest cell that
it joins. The median distance is 48 um in copy a, 80 um in b and 69 um in c; 18 of
the 94 spares lie beyond 100 um, and the farthest are all in copy c, whose islands
in X3 are fewest:

.. code-block:: text

   spare_i205c_inv1  inv_1   fix13_c_bit7_inv   318.4 um from u_sequencer.u_config_tmr_c/_290_
   spare_i205c_inv0  inv_1   fix13_c_bit6_inv   302.0 um from u_sequencer.u_config_tmr_c/_289_
   spare_i205c_nor0  nor2_1  fix13_c_bit6       298.6 um from u_sequencer.u_config_tmr_c/state_q[6]
   spare_i205c_nor1  nor2_1  fix13_c_bit7       271.3 um from u_sequencer.u_config_tmr_c/state_q[7]
   spare_i205c_mux0  mux2_1  fix13_c_bit5       233.2 um from u_sequencer.u_config_tmr_c/state_q[5]
   spare_i211b_mux0  mux2_1  fix13_b_bit6       186.4 um from u_sequencer.u_config_tmr_b/_289_

The farthest serve the dropped-tag count, whose paths have over 1 ns of slack.
The nearest plain island to the tagger, ``i072``, lies 116 um from ``strobe_1`` and
35 um from the clock parent's nearest cell; the tagger sits between the west zone's
copy bands, which hold only copy islands.

Touched nets and the held layers
--------------------------------

The patch script reads each touched net's layers from the release 1.2 DEF. Of the
147 touched nets of release 1.2, 22 reach Metal4 and none of the 146 routed again has
Metal5 or Via4. One net could not avoid them: the clock parent of ``strobe_1``'s
leaf, ``clknet_6_34__f_clk_core``, which the plan names and which has Metal5 and
Via4 wiring, like every ungated net of its depth near the tagger. The stage keeps its
whole release 1.2 wiring and adds a branch on Metal1 to Metal4 to the new leaf's
input. Spare tie nets with Metal5 shapes (16 in the first mapping) and chain links
with them are passed over.

The stage
---------

``flow/metal_fix.tcl`` runs as the flow's script in the variant ``metal``. It
applies the patch commands, holds every other net as special wiring in a scratch
session read from the patched DEF (``flow/metal_route.tcl``), routes the touched
nets on Metal1 to Metal4, keeps the clock parent's wiring with its new branch, cuts
back tie nets that lost pins, and lets a neighbour without Metal5 wiring move only
where a pin has no access point. It checks routing, antennas and the cells, reads
the constraints again on the patched netlist, and the flow writes the final views
and GDS. ``scripts/metal_diff.py`` compares the DEF with release 1.2, and
``scripts/mask_changes.py`` every GDS layer.

.. code-block:: text

   metal_fix: 241 touched nets (route 240 branch 1), 4 neighbours moved, 245 nets with new wiring, 2 attempts, 18.9 s in all
   metal_fix: 0 routing violations in the patched layout
   metal_fix: 0 antenna violations
   metal_diff: 61193 nets, 241 touched, 4 moved neighbours, 245 rerouted, 60948 held nets unchanged,
               0 held nets changed, 0 cells changed, 0 nets on held layers
   mask changes: 7 of 34 layers changed: Metal1.drawing Metal2.drawing Via1.drawing Via2.drawing
               Metal3.drawing Via3.drawing Metal4.drawing

The first routing attempt found four pins without access under held neighbours. The
second let four neighbours move, all below Metal5, and routed clean. No antenna
violation came up, so no routing repair was needed and no diode was added.

.. image:: 011-metal-fix.png
   :width: 720
   :alt: The die with the used spares coloured by copy and the nets routed for them,
         and close views of the tagger and of channel X3

Mask change list
----------------

``make release13-masks`` writes ``mask_changes.csv`` among the views and reads it
back against both GDS files. Layers with no shapes in either release (TopVia2,
TopMetal2) are not listed.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes, release 1.2
     - Shapes, release 1.3
     - Status
   * - Metal1.drawing 8/0
     - 9,522,136
     - 9,522,230
     - changed
   * - Via1.drawing 19/0
     - 3,793,346
     - 3,793,440
     - changed
   * - Metal2.drawing 10/0
     - 4,639,439
     - 4,639,966
     - changed
   * - Via2.drawing 29/0
     - 1,909,480
     - 1,909,681
     - changed
   * - Metal3.drawing 30/0
     - 1,965,706
     - 1,966,858
     - changed
   * - Via3.drawing 49/0
     - 1,065,515
     - 1,065,859
     - changed
   * - Metal4.drawing 50/0
     - 280,105
     - 280,681
     - changed
   * - Via4.drawing, Metal5.drawing, TopVia1.drawing, TopMetal1.drawing and their pin
       and text layers
     - 201,232; 68,593; 40,280; 9,018
     - the same
     - same
   * - Every base layer (Activ, GatPoly, Cont, nSD and pSD, NWell) and the pin, text and
       marker layers
     - as listed in the CSV
     - the same
     - same

[frozen] and the ECO targets
----------------------------

The configuration compares the routed layout with the release 1.2 DEF: ports, pins,
pin order, outline, base layers (the same cells in the same places, fill included),
the clock tree, and the held layers Metal5, Via4, TopVia1, TopMetal1, TopVia2 and
TopMetal2. The clock tree's one exception is the new leaf and its sink,
``spare_i072_buf0`` and ``spare_i072_dff0``. The targets were set from the patch
script's counts before the whole run: no cell added, removed, moved or resized, and
at most 1.25 times the 147 touched nets of release 1.2 and the 94 new nets. The
factor allows for neighbours that the stage moves where a pin has no access, since
every other net is held.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - Cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - at most 301 (1.25 x (147 + 94))
     - 245 (241 touched or new, 4 neighbours)
   * - [frozen] ports, pins, pin order, outline, base layers
     - 0 changes
     - 0
   * - [frozen] held layers Metal5, Via4, TopVia1, TopMetal1, TopVia2, TopMetal2
     - 0 changes
     - 0 each
   * - [frozen] clock tree outside the two listed spares
     - 0 changes
     - 0 (both listed names match a change)


Timing, clock and power
-----------------------

``make release13-paths`` reads the setup and hold reports of the release 1.2 and
1.3 sign-off runs. Hold moves by at most 0.1 ps. Setup misses the 0.02 ns target in
both modes:

.. code-block:: text

   func setup at slow_1p08V_125C: worst +0.3518 before, +0.1707 after (-0.1811 ns)
     +0.1707  u_link.u_inbound.read_pointer[3] -> u_sequencer.u_config_tmr_c/state_q[13]
     +0.1717  u_link.u_inbound.read_pointer[3] -> u_sequencer.u_config_tmr_c/state_q[9]
     +0.1935  u_link.u_inbound.read_pointer[3] -> u_sequencer.u_config_tmr_a/state_q[12]
   func hold at fast_1p32V_m40C: worst +0.0986 before, +0.0985 after (-0.0001 ns)
   shift setup at slow_1p08V_125C: worst +2.1494 before, +1.6414 after (-0.5080 ns)
     +1.6414  u_link.u_inbound.storage[6][32] -> u_sequencer.u_config_tmr_a/state_q[12]
   shift hold at fast_1p32V_m40C: worst +0.1161 before, +0.1160 after (-0.0001 ns)

The new worst paths all end at the error counters' next state. They start at the
inbound FIFO's read pointer, or at a FIFO word for the crossing bound, run through
the parser's event logic and the counter's carry chain, and now also through the
gating inverter and NOR2 (or MUX2) on a spare, with the wire to the island and back.
In release 1.2 the error counters' registers had 0.86 to 1.5 ns of setup slack at
the slow corner. ``make release13-counter-slacks`` gives each register's slack in
both releases with the sign-off extraction: the fix takes 0.31 to 0.49 ns where the
spare lies within 25 um, and 0.53 to 0.99 ns where it lies farther, up to 148 um. The
nearest islands of each copy hold four such gates each, and copy a's bit 10 has no
island nearer than 59 um. The dropped-tag counters keep at least 0.86 ns. No placement of these gates would keep them all within
0.02 ns of release 1.2, and the miss stands in ``signoff/pending`` under
``release13_paths``. Every slack stays positive. The three typical and fast corners
of ``func`` move by less than 1 ps, those of ``shift`` by 0.29 and 0.22 ns on the same
paths.

``make release13-metal-paths`` reports the patch's paths and those of the registers
on the sibling leaves of the new leaf, one corner a session, with the sign-off
extraction of each release:

.. code-block:: text

   == release 1.2, slow
   from the parent's leaves    setup slow   0.648 ns  u_track.u_loop_tmr_c/state[46] -> u_track.u_loop_tmr_c/state[31]
   into the parent's leaves    setup slow   0.577 ns  u_sequencer.u_state_tmr_b/state_q[48] -> u_track.u_loop_tmr_a/state[120]
   == release 1.3, slow
   through the patch           setup slow   0.170 ns  u_link.u_inbound.read_pointer[3] -> u_sequencer.u_config_tmr_c/state_q[13]
   from the parent's leaves    setup slow   0.643 ns  u_track.u_loop_tmr_c/state[46] -> u_track.u_loop_tmr_c/state[31]
   into the parent's leaves    setup slow   0.581 ns  u_sequencer.u_state_tmr_b/state_q[48] -> u_track.u_loop_tmr_a/state[120]
   == release 1.3, fast
   through the patch           hold  fast   0.239 ns  spare_i072_dff0 -> u_track.u_loop_tmr_a/state[135]/SCD
   from the parent's leaves    hold  fast   0.139 ns  u_track.u_loop_tmr_a/state[122] -> u_track.correction_delta[22]/SCD
   into the parent's leaves    hold  fast   0.175 ns  u_track.period_end[0] -> u_tagger.strobe_1/SCD
   leaf clkbuf_leaf_219_clk_core   8 sinks, clock arrival 1.5811 to 1.5826 ns (1.2), 1.5862 to 1.5877 ns (1.3), slow
   leaf spare_i072_buf0            1 sink,  clock arrival 1.5897 ns, slow

The parent net's four leaves arrive 5 ps later at the slow corner and 2 ps later at
the fast one, against the 17 ps that the plan took from release 1.1; the new leaf
arrives within 3 ps of them. Paths from and into those leaves move by at most 5 ps.
The clock report of the sign-off gives the same mean insertion delay as release 1.2
(1.501 ns) and a skew of 116 ps against 114 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (runs/010-release-1.2)
     - Release 1.3
   * - Setup slack, slow corner, func and shift
     - +0.352 ns, +2.149 ns
     - +0.171 ns, +1.641 ns
   * - Hold slack, fast corner, func and shift
     - +0.099 ns, +0.116 ns
     - +0.099 ns, +0.116 ns
   * - ``clk_core`` mean insertion delay, clock skew, port skew
     - 1.501 ns, 114 ps, 43.5 ps
     - 1.501 ns, 116 ps, 43.9 ps
   * - Wire, wire capacitance at the slow corner
     - 3.890 m, 683.6 pF
     - 3.906 m, 688.0 pF
   * - Power at the workload, typical corner (estimate)
     - 46.13 mW
     - 46.15 mW
   * - Leakage at the typical corner
     - 13.5 uW
     - 13.5 uW
   * - Static IR drop, worst rail
     - 0.0697%
     - 0.0697%
   * - Scan chains
     - 886, 885, 891, 887, 886, 885, 886, 333
     - 887, 885, 891, 887, 886, 885, 886, 333

The used spares add 16 mm of wire and 4.5 pF at the slow corner, and 23 uW at the
workload; they draw no leakage that they did not draw unused.


Scan, test and equivalence
--------------------------

The previous-strobe register, ``spare_i072_dff0``, sits in chain 0 between
``u_track.u_loop_tmr_c/state[134]`` and ``u_track.u_loop_tmr_a/state[135]``, with its
scan enable from the successor's ``scan_en`` buffer net. The chain check now takes
it, the 675 unused spare flip-flops are left out while their clock is tied, and the
scan shift simulation passes through all eight chains; ``make release13-chains``
finds chain 0 one flip-flop longer than in release 1.2 and the others as long. The
integration notes take only the unused spares and the 38 still-tied inputs of used
spares off the fault list.

``make release13-patch-equiv`` (the patch on the unrouted release 1.2 database) and
``make release13-equiv`` (the routed netlist) are EQUIVALENT to a synthesis of the
patched RTL, and the sign-off's own equivalence check passes register by register.
The patched bench passes its twelve runs on the RTL and in the sign-off's gate
simulation of the routed netlist (search 9,349 cycles). ``make release13-forced-rtl``
and ``release13-forced-netlist`` run the strobe and clear cases with each copy's
clear held asserted and held off, on the patched RTL and on the routed netlist; both
pass.

Sign-off
--------

The first whole run, with the same patch, measured the figures above and failed the
mutant item before its ``tool:`` row was listed for the new configuration, and the
record, which had no row yet. The second whole run in the working build, ``make
release13-signoff SIGNOFF_ARGS=--record``, took 24 minutes with the project's checks
and wrote the figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock design size placement structure antenna grid equiv crossings frozen
         bench electrical parasitics corners slack clocks constrained exceptions sdc
         coverage gatesim routing macros lvs power drc ir rtl goals  (29 checks)
   OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught
                      (0 others proved equivalent) [open: tool: ...]
   N/A   rebuilt levels faults record
   SIGNOFF OPEN ranging_modem_metal (not signed off): 29 passed; open: mutants

The release run followed in a clean checkout of commit f909b1a beside the lock, with
build/ empty: ``make release10-check release11-check release12-check
release13-signoff release13-handoff release13-check``, 36 minutes in all, while a CI
run shared the machine. Releases 1.0, 1.1 and 1.2 came out equal to their records,
the release 1.3 DEF and GDS equal to the working build's (``runs/release-1.3.sha256``),
and the sign-off gave the same figures, with the record compared:

.. code-block:: text

   PASS  ... goals record  (30 checks)
   OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught [open: tool: ...]
   SIGNOFF OPEN ranging_modem_metal (not signed off): 30 passed; open: mutants

The hand-off (``make release13-handoff``) wrote and read back every view of release
1.2 from the release 1.3 layout, with the marked spare map, the mask change list and
the chain order: the LEF, the three Liberty models, the parasitics and the
constraints read back without a fault (4,300 open spare outputs unannotated), the
hand-off netlist is equivalent to the patched RTL, and the netlist bench gives 9,349
cycles.

The mutants are drawn from the patched RTL, and the six survivors are those of
releases 1.1 and 1.2; the eight stand-in proofs pass on the patched copy (``make
release13-mutant-proofs``). The project's checks passed on the release 1.3 layout:
scan shift, the four-state run, triplet spacing (11.34 um), utilization, the clock
report, the chain lengths, the marked spare map (94 used spares, each driving the
net the map gives, 38 of their inputs still tied) and the mask change list. The
spare coverage of release 1.2 and the path comparison are listed open.


What failed on the way
----------------------

- The first mapping took two spares whose outputs lie under Metal2 of nets with
  Metal5 wiring (``spare_i200b_mux0``, ``spare_i211c_nor0``), and the stage could not
  reach them without moving those nets. They are listed to be passed over in
  ``eco/release-1.3/cut_nets.txt``.
- The first mapping also put each copy's two clear buffers at the middle of their
  loads. The decode's AOI22 then drove 0.16 pF at 2.1 ns of slew, and the flow's
  report read -5.9 ns. The buffers now sit beside the decode.
- The constraints copied from release 1.2 list the clock crossings' end pins as
  they were, so the new crossing ends into the counters (the clear comes from the
  parser, whose words cross from ``clk_fabric``) were timed as plain inter-clock
  paths, at -4.55 ns in the flow's report. The stage now reads ``constraints/func.sdc``
  again on the patched netlist. Sign-off reads the constraints anew and was not
  affected.
- The path comparison kept the first path of each endpoint, and an endpoint in both
  a clock group and the path-delay group showed only the second's slack. It read the
  first whole run's worst setup as +0.864 ns, where the report's clock group gave
  +0.171 ns. The script now keeps each endpoint's least slack, with a case for it,
  and the release 1.1 to 1.2 comparison reads the same figures as before.
- The first whole run's project checks rebuilt the patch and the layout after the
  sign-off command had finished, because the patch script had changed in between;
  the release run below starts from one layout.
- Placing each copy's gates one at a time in bit order leaves copy c's dropped-tag
  bits up to 318 um from their registers. A bottleneck assignment of each copy's
  sixteen gates, the error-count bits first, took the farthest to 218 um, but its
  whole sign-off run read +0.115 ns of func setup against +0.171 ns for the
  nearest spare in bit order, because it moved copy a's bit 10 to a farther island.
  An assignment weighted by each register's release 1.2 slack, with 250 um of
  distance taken as 1 ns, read worse still at the flow's extraction (+0.214 ns
  against +0.312 ns). The nearest spare in bit order is kept.
- The chain-length check compared the wrong column and failed on the right
  lengths once; it was corrected before the release run.

Open
----

The setup target of 0.02 ns against release 1.2 is missed in both modes, and the
cause is the place of the gate, not the spares' distance alone: any gate at the end
of the counters' next-state logic costs 0.3 ns or more on paths that had 0.86 ns, and
in ``shift`` the crossing bound leaves the same paths 0.19 ns of room. A fix that meets
it would take the clear through each counter register's scan multiplexer instead,
with the copy's clear ORed into the scan enable and the scan input held at the
event value while ``scan_en`` is low, so that the next-state paths stay as they are.
That needs about 130 spares, a gated scan input on 48 chain links and 48 new
``scan_en`` loads, and was not built for this release.

Not checked
-----------

- The forced wrong clear of one copy runs outside the sign-off bench, which allows no
  reach into the design: ``make release13-forced-rtl`` and
  ``release13-forced-netlist`` run it on the patched RTL and the routed netlist.
- The window between a ``STATUS`` read that waits for the reply buffer and the clear
  has no bench case.
- A packet error in the clear's cycle cannot happen at the ports; the bench forces it
  on all three copies.
- The kit's extra DRC rules and the density check, the stricter antenna deck, ATPG
  and the drop at the chip's level, as for the earlier releases.
