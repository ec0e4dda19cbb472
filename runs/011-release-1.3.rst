Release 1.3: one tag per strobe pulse and clearable status counters, a metal-only fix
=====================================================================================

Release 1.3 is a metal-only fix on the routed release 1.2 database. A strobe pulse of
any width now makes one time tag, in its first high cycle, and a ``CONFIG_WRITE`` to
``STATUS`` clears the error and dropped-tag counters with no event lost. The RTL,
bench and model changes are patches in ``eco/release-1.3`` on top of release 1.1's
(``make release13-src``). The layout is the release 1.2 ``eco/6_final.odb`` with
spares connected, and the sign-off configuration is
``signoff/ranging_modem_metal.toml``. No cell is added, removed, moved or resized,
and only Metal1 to Metal4 and Via1 to Via3 change.

The patch netlist
-----------------

``scripts/metal_patch.py`` cuts the change at the release 1.2 nets listed in
``eco/release-1.3/cut_nets.txt``. The clear enters the error count through the scan
multiplexers, so that the next-state paths, which have the least slack of the change,
stay as they are. Each copy's decode (an OAI21 in copy a, a NAND2 in b and c) also
takes the inverse of ``scan_en``, and its output ``fix13_clear_<copy>``, driven by two
``buf_4`` with eight loads each, replaces the scan enable of 22 of the 24 error-count
registers. Their scan input carries the old link while shifting, and otherwise the
event of the cycle on bits 8 and 9 (the count's bits 0 and 1) or a low level on bits
10 to 15. The other 26 counter registers take the same clear at their next-state
input. They are each copy's eight dropped-tag bits and the two error bits whose scan
links carry Metal5, copy b's bit 13 and copy c's bit 15.

Copy a's address bit 1 has 0.69 ns of setup slack in release 1.2 and no island within
70 um, so an inverter taps its inverse ``_03327_`` beside the cell ``_57487_``, 30 um
from island ``i243a``. The tagger gets a spare flip-flop as the previous-strobe
register, an inverter and a NOR2 in front of ``strobe_1``, and the island's ``buf_4``
as a new leaf.

.. code-block:: text

   copy a: clear through the scan input on bits 8 9 10 11 12 13 14 15, at the next-state input on the others
   copy b: clear through the scan input on bits 8 9 10 11 12 14 15, at the next-state input on the others
   copy c: clear through the scan input on bits 8 9 10 11 12 13 14, at the next-state input on the others
   patch netlist: 107 cells in 29 islands
     sg13g2_a22oi_1       9
     sg13g2_buf_4         7
     sg13g2_inv_1         24
     sg13g2_mux2_1        15
     sg13g2_nand2_1       16
     sg13g2_nor2_1        17
     sg13g2_o21ai_1       10
     sg13g2_sdfrbpq_1     1
     sg13g2_xor2_1        8
   islands of band -: 1 (i072)
   islands of band tmr_x3_a: 10 (i200a i203a i204a i206a i208a i210a i213a i220a i225a i243a)
   islands of band tmr_x3_b: 9 (i204b i206b i207b i208b i209b i210b i220b i226b i228b)
   islands of band tmr_x3_c: 9 (i200c i204c i205c i206c i207c i210c i211c i213c i220c)
   rewired pins: 72, new nets: 107
   touched nets of release 1.2: 159, kept whole with a new branch: 11
     spare_i210a_tie_lo3: Metal5 Via4, cut back on the lower metals from an allowed spare
   other touched nets with held-layer shapes: 0

Each copy takes 32 to 37 spares in 9 or 10 islands of its own band, against the
plan's 25 to 35 in six to nine. ``make release13-patch-equiv`` proves the patch on the
unrouted release 1.2 database EQUIVALENT to a synthesis of the patched RTL with
``scan_en`` held low. ``make release13-patch-equiv-bad``, whose decode reads address
bit 1 in place of bit 0 in all three copies, is NOT-EQUIVALENT.

Spares and their distances
--------------------------

Gates are mapped in order of slack, each to one island of its own copy's band (plain
islands for the tagger). The form chosen is the one whose first cell lies nearest the
logic it joins and, in front of a register, whose last cell lies nearest that
register. Spares whose used inputs sit on a tie net with Metal5 shapes are passed
over, as are the two whose outputs lie under Metal2 of nets with Metal5 wiring. The
cut table allows one exception, ``spare_i210a_nor0`` at the head of copy a's bit-8
select on the path of release 1.2's worst shift slack (see Timing). Its tie net,
``spare_i210a_tie_lo3``, has Metal5 and Via4 only on its run to a flip-flop 450 um
away.

``build/release-1.3/patch/spares.csv`` gives each used spare's distance to the
nearest cell that it joins. The median is 36 um in copy a, 18 um in b and 55 um in c.
Of the 17 spares beyond 100 um, eleven serve the dropped-tag count, whose paths have
nanoseconds to spare. The others are copy a's address AOI22 (107 um) and clear buffer
(103 um), the ``scan_en`` inverters of copies a and c, the output inverter of copy c's
bit 9 scan input (157 um) and the tagger's NOR2 (103 um). The farthest:

.. code-block:: text

   spare_i205c_oai0  o21ai_1  fix13_c_bit7         306.3 um from u_sequencer.u_config_tmr_c/state_q[7]
   spare_i205c_mux0  mux2_1   fix13_c_bit6         291.5 um from u_sequencer.u_config_tmr_c/_289_
   spare_i205c_xor0  xor2_1   fix13_c_bit7_0xor2   282.8 um from u_sequencer.u_config_tmr_c/_290_
   spare_i203a_inv1  inv_1    fix13_a_shift_low    275.2 um from u_sequencer.u_parser_tmr_a/state_q[9]
   spare_i205c_inv0  inv_1    fix13_c_bit5_0inv    243.8 um from u_sequencer.u_config_tmr_c/state_q[5]
   spare_i205c_nor0  nor2_1   fix13_c_bit5         214.5 um from u_sequencer.u_config_tmr_c/state_q[5]

The event taps lie 3 to 52 um from their nets' cells (copy a's 8 um each). The
tagger's island ``i072``, the nearest plain one, lies 116 um from ``strobe_1`` and
35 um from the clock parent's nearest cell.

The stage
---------

Of the touched nets, 35 reach Metal4. The eleven kept whole with a branch are the
clock parent of ``strobe_1``'s leaf (``clknet_6_34__f_clk_core``) and ``_03327_``,
which carry Metal5 and Via4, and the nine cut nets on the parser's least-slack paths
whose spare lies within 60 um, the six event nets and three write terms (patch command
``fix_keep``). The eight other cut nets, with spares 75 to 113 um away, are rerouted
with the rest.

``flow/metal_fix.tcl`` runs as the flow's script in the variant ``metal``. Its
scratch session (``flow/metal_route.tcl``) holds every other net as special wiring,
routes the touched nets on Metal1 to Metal4, and moves a neighbour without Metal5
wiring only where a pin has no access point. The Metal2 to Metal4 wires of the 197
nets within 0.1 ns of release 1.2's worst slack in each mode and corner
(``scripts/path_nets.py``, six setup reports of a timing-only run) get a blockage one
pitch wider than the wire on either side, open within 1 um of a patch pin and between
a branch's joint and its new pins. The stage reads ``constraints/func.sdc`` again on the
patched netlist, and ``scripts/metal_diff.py`` and ``scripts/mask_changes.py`` compare
the DEF and every GDS layer with release 1.2.

.. code-block:: text

   metal_route: 2071 blockages beside 187 nets of the worst paths
   metal_route: 0 routing violations, 90 more between kept wiring and its old pins, 6993 between held wiring and the blockages
   metal_fix: 266 touched nets (route 254 branch 11 trim 1), 8 neighbours moved, 274 nets with new wiring, 3 attempts, 47.5 s in all
   metal_fix: 0 routing violations in the patched layout
   metal_fix: 0 antenna violations
   metal_diff: 61206 nets, 266 touched, 8 moved neighbours, 274 rerouted, 60932 held nets unchanged,
               0 held nets changed, 0 cells changed, 0 nets on held layers
   mask changes: 7 of 34 layers changed: Metal1.drawing Metal2.drawing Via1.drawing Via2.drawing
               Metal3.drawing Via3.drawing Metal4.drawing

At first six output pins of used spares had no access under held neighbours. Letting
22 neighbours within 1 um move left two violations, and ten more within 2 um routed
clean. The violations against the blockages are release 1.2's own wires, since a
patch wire there counts as a routing violation. No antenna repair was needed and no
diode was added.

.. image:: 011-metal-fix.png
   :width: 720
   :alt: The die with the used spares coloured by copy and the nets routed for them,
         and close views of the tagger and of channel X3

Mask change list
----------------

``make release13-masks`` writes ``mask_changes.csv`` among the views and reads it
back against both GDS files. TopVia2 and TopMetal2 have no shapes in either release
and are not listed.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes, release 1.2
     - Shapes, release 1.3
     - Status
   * - Metal1.drawing 8/0
     - 9,522,136
     - 9,522,243
     - changed
   * - Via1.drawing 19/0
     - 3,793,346
     - 3,793,453
     - changed
   * - Metal2.drawing 10/0
     - 4,639,439
     - 4,639,993
     - changed
   * - Via2.drawing 29/0
     - 1,909,480
     - 1,909,693
     - changed
   * - Metal3.drawing 30/0
     - 1,965,706
     - 1,966,765
     - changed
   * - Via3.drawing 49/0
     - 1,065,515
     - 1,065,832
     - changed
   * - Metal4.drawing 50/0
     - 280,105
     - 280,632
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

The [frozen] items compare the routed layout with the release 1.2 DEF, where base
layers mean the same cells in the same places, fill included. The clock tree's one
exception is the new leaf ``spare_i072_buf0`` and its sink ``spare_i072_dff1``. The
bound on rerouted nets, 1.25 times the patch script's 158 touched and 106 new nets,
was set before the whole run and allows for moved neighbours. Moving the bit-8 select
onto the allowed spare later added one of each (1.25 x 266 = 332.5), and the bound
was not raised. The first version of this release (147 touched and 94 new nets) had a
bound of 301.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - Cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - at most 330 (1.25 x (158 + 106))
     - 274 (266 touched or new, 8 neighbours)
   * - [frozen] ports, pins, pin order, outline, base layers
     - 0 changes
     - 0
   * - [frozen] held layers Metal5, Via4, TopVia1, TopMetal1, TopVia2, TopMetal2
     - 0 changes
     - 0 each
   * - [frozen] clock tree outside the two listed spares
     - 0 changes
     - 0 (both listed names match a change)

Timing
------

``make release13-paths`` compares each endpoint's least slack in the release 1.2 and
1.3 sign-off runs at every corner of both modes. All twelve worst slacks stay within
0.02 ns:

.. code-block:: text

   func setup at slow_1p08V_125C: worst +0.3518 before, +0.3511 after (-0.0007 ns)
   func setup at typ_1p20V_25C:   worst +1.8604 before, +1.8601 after (-0.0003 ns)
   func setup at fast_1p32V_m40C: worst +2.7096 before, +2.7094 after (-0.0002 ns)
   func hold at slow, typ, fast:  +0.3834, +0.2159, +0.0986 both (+0.0000 ns)
   shift setup at slow_1p08V_125C: worst +2.1494 before, +2.1483 after (-0.0011 ns)
   shift setup at typ_1p20V_25C:   worst +4.2796 before, +4.2790 after (-0.0006 ns)
   shift setup at fast_1p32V_m40C: worst +5.4896 before, +5.4744 after (-0.0152 ns)
     +5.4744 (before +5.5066)  u_link.u_inbound.storage[6][32] -> u_sequencer.u_config_tmr_a/state_q[10]
   shift hold at slow, typ, fast: +0.4022, +0.2294, +0.1161 before, within 0.1 ps after

The error counters' next-state paths move only with the load that the patch adds to
the parser's nets. The path nearest the limit, with 17 ps above release 1.2's worst,
is the ``shift`` crossing bound from an inbound FIFO word into copy a's error bit 10.
It passes copy a's ``packet_errors_0`` (``_29123_``), a NOR2 of drive 1 that
also feeds bit 8's scan-input select. Three routings were read against it with the
sign-off extraction:

.. list-table::
   :header-rows: 1

   * - Routing
     - Load of ``_29123_``, fast
     - Shift setup, fast
   * - Release 1.2
     - 7.7 fF (two pins)
     - +5.5066 ns on this path
   * - Select on ``spare_i210a_aoi0``, patch wires anywhere
     - 13.9 fF: a 14 um branch on the track beside the net of its own load ``_137_``
       (1.4 fF of coupling), and a scan enable routed again 9 um beside the parser's
       net ``_094_`` on the same path (0.7 fF)
     - +5.4659 ns (-23.7 ps)
   * - The same, patch wires kept off the worst paths
     - 13.9 fF; ``_094_`` back to release 1.2's load
     - +5.4689 ns (-20.7 ps)
   * - Select headed by the allowed ``spare_i210a_nor0``, wires kept off
     - 12.5 fF: a branch 6 um shorter and a smaller pin
     - +5.4744 ns (-15.2 ps)

In the last routing the select's NAND2 and OAI21 put ``scan_en``'s net ``net7270``
beside bit 10's next-state net ``_142_``, which is open to patch wires within 1 um of
the register's scan pins. That 1.9 fF cost about 3 ps, while the cut-back tie net
``spare_i210a_tie_lo1`` gave back the 1.6 fF it had coupled to ``_142_``. At the slow
corner the same path has 2.2 ns, and every slack stays positive.

In ``func`` the worst path is still release 1.2's (``sample_valid`` into the loader),
and the packet buffer path through copy a's tapped address keeps +0.565 ns at
``u_sequencer.u_buffer.words[0]``. The error counters' next-state pins keep at least
0.67 ns at the slow corner in ``func`` and 2.22 ns in ``shift``, against 0.86 and
2.32 ns in release 1.2 (``make release13-counter-slacks``). They lose up to 0.31 ns in
``func`` through the parser taps, most in copy c, whose address taps lie 94 and
113 um from their nets. Copy b's bit 13 goes from 1.13 to 0.79 ns and copy c's bit 15
from 1.38 to 0.67 ns. The dropped-tag registers keep 1.39 ns and more.

Clock and power
---------------

``make release13-metal-paths`` reports the patch's paths and those of the new leaf's
sibling leaves, one corner a session, with each release's sign-off extraction:

.. code-block:: text

   == release 1.2, slow
   from the parent's leaves    setup slow   0.648 ns  u_track.u_loop_tmr_c/state[46] -> u_track.u_loop_tmr_c/state[31]
   into the parent's leaves    setup slow   0.577 ns  u_sequencer.u_state_tmr_b/state_q[48] -> u_track.u_loop_tmr_a/state[120]
   == release 1.3, slow
   through the patch           setup slow   0.669 ns  u_link.u_inbound.read_pointer[3] -> u_sequencer.u_config_tmr_c/state_q[15]
   from the parent's leaves    setup slow   0.643 ns  u_track.u_loop_tmr_c/state[46] -> u_track.u_loop_tmr_c/state[31]
   into the parent's leaves    setup slow   0.581 ns  u_sequencer.u_state_tmr_b/state_q[48] -> u_track.u_loop_tmr_a/state[120]
   == release 1.3, fast
   through the patch           hold  fast   0.180 ns  spare_i072_dff1 -> u_track.u_loop_tmr_a/state[135]/SCD
   from the parent's leaves    hold  fast   0.138 ns  u_track.u_loop_tmr_a/state[122] -> u_track.correction_delta[22]/SCD
   into the parent's leaves    hold  fast   0.175 ns  u_track.period_end[0] -> u_tagger.strobe_1/SCD
   leaf clkbuf_leaf_219_clk_core   8 sinks, clock arrival 1.5811 to 1.5826 ns (1.2), 1.5861 to 1.5876 ns (1.3), slow
   leaf spare_i072_buf0            1 sink,  clock arrival 1.5888 ns, slow

The parent net's four leaves arrive 5 ps later at the slow corner and 2 ps later at
the fast one, against the 17 ps that the plan took from release 1.1. The new leaf
arrives within 3 ps of them, and paths from and into those leaves move by at most
5 ps. The used spares add 14 mm of wire, 3.9 pF at the slow corner and 24 uW at the
workload, and no leakage beyond what they drew unused.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (runs/010-release-1.2)
     - Release 1.3
   * - Setup slack, slow corner, func and shift; shift at the fast corner
     - +0.352 ns, +2.149 ns; +5.490 ns
     - +0.351 ns, +2.148 ns; +5.474 ns
   * - Hold slack, fast corner, func and shift
     - +0.099 ns, +0.116 ns
     - +0.099 ns, +0.116 ns
   * - ``clk_core`` mean insertion delay, clock skew, port skew
     - 1.501 ns, 114 ps, 43.5 ps
     - 1.501 ns, 119 ps, 44.1 ps
   * - Wire, wire capacitance at the slow corner
     - 3.890 m, 683.6 pF
     - 3.904 m, 687.5 pF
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

Scan, test and equivalence
--------------------------

``spare_i072_dff1`` joins chain 0 between ``u_track.u_loop_tmr_c/state[134]`` and
``u_track.u_loop_tmr_a/state[135]``. Otherwise 22 links now pass through a gate,
which ``scripts/scan_order.py`` and ``scripts/scan_shift.py`` count as a chain buffer
or inverter when, with ``scan_en`` and ``test_mode`` high, it passes the traced input
for every value of its other inputs (cases in ``scripts/shift_gates.py``). With the
675 unused spare flip-flops left out while their clock is tied, the scan shift
simulation passes all eight chains at exactly each chain's length. ``make
release13-chains`` finds chain 0 one flip-flop longer than in release 1.2 and the
others as long. The integration notes take only the 4,287 unused logic
spares, the tie cells and the 44 still-tied inputs of used spares off the fault list.

The triplet spacing check now leaves the idle ``scan_en`` buffer tree out of the
copies' cones, as it does the scan pins. With the clears taking ``scan_en`` in, the
tree had made two pairs at 0 um in copy a's cone. Release 1.2's report is unchanged,
and release 1.3 keeps 11.34 um between copies.

``make release13-equiv`` finds the routed netlist EQUIVALENT to a synthesis of the
patched RTL with ``scan_en`` low, and the sign-off's own equivalence check passes
register by register. The patched bench passes its twelve runs on the RTL and on the
routed netlist (search 9,349 cycles). ``make release13-forced-rtl`` and
``release13-forced-netlist`` pass the strobe and clear cases with each copy's clear
held asserted and held off.

Sign-off
--------

``make release13-signoff SIGNOFF_ARGS=--record`` in the working build took 26
minutes with the project's checks and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock design size structure antenna frozen grid placement equiv bench
         electrical parasitics slack corners crossings coverage constrained clocks
         exceptions sdc drc gatesim macros lvs routing power rtl ir goals  (29 checks)
   OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught
                      (0 others proved equivalent) [open: tool: ...]
   N/A   rebuilt levels faults record
   SIGNOFF OPEN ranging_modem_metal (not signed off): 29 passed; open: mutants

The project checks passed with only release 1.2's spare coverage listed open. They
cover scan shift, the four-state run, triplet spacing (11.34 um), utilization, the
clock report, the chain lengths, the marked spare map (107 used spares), the mask
change list and the path comparison. The eight stand-in mutant proofs pass on the
patched copy (``make release13-mutant-proofs``). ``make release13-handoff`` wrote
every view of release 1.2 from the release 1.3 layout, with the spare map, the mask
change list and the chain order, and read them back without a fault (4,287 open spare
outputs unannotated). The hand-off netlist is EQUIVALENT to the patched RTL, and the
netlist bench gives 9,349 cycles.

The six mutant survivors are those of releases 1.1 and 1.2. The mutant item failed in
the same way when run alone under the configurations of releases 1.0, 1.1 and 1.2
(``signoff run signoff/<configuration>.toml --only mutants``, signoff 1.6d, 7 to 10
minutes each). Each time the seven survivors' proofs (six of the draw, one of the
control) stopped at the 20-second limit with empty logs, while the 44 other proofs
ended within a second. The four ``tool:`` rows stay.

The release run followed in a clean checkout of commit a91ee68 with build/ empty
(``make release10-check release11-check release12-check release13-signoff
release13-handoff release13-check``, 44 minutes, on a machine shared with a CI run).
Releases 1.0, 1.1 and 1.2 matched their records, the release 1.3 DEF and GDS matched
the working build's, and the sign-off gave the same figures with the record compared:

.. code-block:: text

   PASS  ... frozen (13 of 13) ... goals (7 of 7) record (16 of 16)  (30 checks)
   OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught [open: tool: ...]
   SIGNOFF OPEN ranging_modem_metal (not signed off): 30 passed; open: mutants

The project checks, the stand-in mutant proofs, the hand-off equivalence and the
netlist bench passed again. The last step, ``release13-check``, failed because commit
a91ee68 still held the previous layout's digests. With the new record committed,
``make release13-check`` in the same checkout found the DEF and GDS equal to it
(``runs/release-1.3.sha256``, DEF db7f0cac..., GDS 7e6b1457...).

What failed on the way
----------------------

- The first version (commit 02407df) gated each counter's next state with the clear.
  It took 94 spares, met every other target and signed off OPEN like this one, but
  left func setup at +0.171 ns and shift setup at +1.641 ns against +0.352 and
  +2.149 ns. Any gate there costs 0.3 ns or more on paths that had 0.86 ns, and the
  crossing bound left them 0.19 ns of room in ``shift``. Placements by bottleneck and
  by slack read worse, so the clear now goes through the scan inputs.
- The first scan-input patch gated all 16 bits of each copy there. The dropped-tag
  bits, gated at the next state by a clear that ignored ``scan_en``, brought the
  clear's crossing into ``shift`` timing (+2.04 ns at copy c's bit 5, 300 um from its
  spare). The clear now includes ``scan_en``, so their next state is constant while
  shifting.
- Rerouting the six event nets whole, with taps at the nearest island of any type,
  cost the error counters 0.22 ns in ``shift`` (+2.096 ns at copy a's bit 10),
  because the net to a MUX2 43 um away grew from 5 to 51 um. Taps by nearest cell on
  cut nets kept with a branch brought it to +2.146 ns.
- Keeping the wiring of every net that only gained pins shut in 96 pins under
  cut-back wires and gave faults of the router's wiring check on two branches joined
  to pin-access patches.
- Mapping a form by its first cell alone put copy c's bit 15 gate 106 um from its
  register (+0.145 ns). Copy a's first address tap, 107 um from a net with 0.69 ns,
  left the buffer words' path at +0.298 ns.
- The first routing in the table under Timing left shift setup at the fast corner
  23.7 ps below release 1.2 (+5.4659 ns), 3.7 ps over the target. Twice the spacing
  on every patch net (``create_ndr``) made the patch's wire half as long again (35.0
  against 23.7 mm) round the crowded sequencer. On the branches alone it doubled the
  branch of ``_29123_``, whose neighbouring track is taken along the whole row, and
  left a branch overlapping its kept wire. Both rules were dropped.
- The blockages at first also blocked the branch of ``_29123_``, which then ran 27 um
  round them (+5.4607 ns). Opening the box from a branch's joint to its new pins gave
  +5.4689 ns, 0.7 ps short.
- ``spare_i210a_inv0``, 1.4 um nearer than the AOI22, shortened the branch but routed
  ``scan_en`` to the select's NAND2 beside bit 10's next-state net (+5.4672 ns).
  ``spare_i210a_nor0``, 6 um nearer than ``spare_i210a_aoi0``, gave +5.4744 ns with
  the same NAND2.
- The first whole run's frozen check found the clock-tree change on
  ``spare_i072_dff1``, which the new mapping took, and none on the listed ``dff0``.
  The exception was corrected before the run recorded here.
- The path comparison first read release 1.2's whole sign-off run, which the
  clean-checkout release run does not make. In the first such run (at commit
  de15c63) it found no reports, and the listed check took the failure for the listed
  miss. It now reads a timing-only run of release 1.2 in its own folder, and a listed
  check must reach its own verdict (``make listed-check-cases``).
- Two make targets run side by side both rewrote the layout's input digest and
  restarted the metal stage in one folder. Both were stopped, and the stage rerun
  alone gave the same DEF as the sign-off (SHA-256 5596820e...).

Open
----

- Shift setup at the fast corner meets the 0.02 ns target with 4.8 ps to spare. The
  routings tried moved that path by up to 3 ps through the coupling of single patch
  wires.
- Copy a's bit-8 select uses ``spare_i210a_nor0``, whose tie net has Metal5 and Via4
  (allowed in the cut table, against G3's preference). Only its lower-metal stub
  changes.
- The blockages cover the nets of the paths that release 1.2's sign-off reports (five
  a path group), not every path within 0.1 ns of the worst, and leave tracks open
  within 1 um of a patch pin.
- There is no SIGNOFF PASS. The mutant item is a ``tool:`` row under the new
  configuration's name (the 20-second CPU limit on each survivor's proof).
- Release 1.2's spare coverage row stays as it is (11 registers beyond 100 um).
- Copy b's bit 13 and copy c's bit 15 keep the clear at the next state because their
  scan links carry Metal5. Cutting back a held link was not tried.
- Each copy's clear depends on the shared ``scan_en`` tree, which is low in
  operation. A transient on it reaches all three copies' clears at once, as it
  already reached every scan enable, and no test injects one.

Not checked
-----------

- The forced wrong clear of one copy runs only outside the sign-off bench, which
  allows no reach into the design (see Scan, test and equivalence).
- The window between a ``STATUS`` read that waits for the reply buffer and the clear
  has no bench case.
- A packet error in the clear's cycle cannot happen at the ports, so the bench forces
  it on all three copies.
- ``make metal-fix-case`` runs the stage on a small patch of the release 1.2 database
  with a Metal5 tie net cut back. The stage's second routing of a net that breaks an
  antenna rule (on Metal3 and Metal4) has no small case and was not needed here. No
  case makes a patch wire meet a blockage, so that rule was not seen to fire.
- The kit's extra DRC rules and the density check, ATPG and the drop at the chip's
  level, as for the earlier releases.
- The stricter antenna deck of the kit notes (every gate taken as without a diode)
  ran once by hand on the release 1.3 GDS, outside the flow, with no violation, in
  19.6 minutes on one core. On a small layout with a 3,500 um2 Metal1 plate on one
  gate it reported seven (Ant.b, Metal1 to TopMetal2). It was not run on the earlier
  releases.
