Release 1.2: spare-cell islands, a base-layer ECO
=================================================

Release 1.2 is release 1.1 with spare-cell islands, added to the routed release 1.1
database before tape-out so that later fixes can change the metal and via masks only.
It changes no function and no RTL. The design, its synthesized netlist and the bench
are those of release 1.1 (``make release11-src``), the layout is the release 1.1
``eco/6_final.odb`` with the islands, and the sign-off configuration is
``signoff/ranging_modem_spares.toml``.

The islands
-----------

``scripts/spare_islands.py`` reads the routed release 1.1 DEF and the LEFs. It finds
the SRAMs, their hard keep-outs and the edges that carry their pins, the soft
blockages, the rows and the free sites, and the bands of the two triplication zones,
all by query. The free core is cut into channels by the macros and their keep-outs,
and each channel gets rows and columns 90 um apart: a full row along each keep-out
with SRAM pins, and an island at every second crossing elsewhere, alternating from
row to row, so that every point lies within 90 um of one. The 10 um of margin below
the 100 um target is for islands that land beside their position. Positions inside
the soft blockages between the SRAMs are dropped. In the triplication zones the
plain positions give way to trios, one island in each copy's band of one period.
Registers still beyond 90 um then get an island of their own.

Each island's cells are set into free sites nearest its centre, widest first: a
plain island in rows outside every band, a trio's islands in their own band's two
rows. ``flow/spare_islands.tcl`` adds the cells and tie nets as the edits of an ECO
round (``flow/eco.tcl``) without repair. The fillers come out, the spares join their
copy's region where they lie in a band, every release 1.1 cell is locked for
legalization, only the new tie nets are routed, and the layout is checked for
antennas, filled and streamed. The timing ECO stage of release 1.0 then found no
violation.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Islands along the SRAMs' pin edges
     - 64
   * - Islands of the channels' alternating rows
     - 81
   * - Islands at registers beyond 90 um (27 plain, 25 in the copies' bands)
     - 52
   * - Trio positions in the triplication zones, three islands each
     - 45 (135 islands)
   * - Single islands of one copy, where the other bands of the period were full
     - 6
   * - Islands, in all (172 plain, 166 in the copies' bands)
     - 338
   * - Cells: 676 ``sdfrbpq_1``, 338 ``buf_4``, 676 ``inv_1``, 676 ``nand2_1``, 676
       ``nor2_1``, 338 ``a22oi_1``, 338 ``o21ai_1``, 338 ``mux2_1``, 338 ``xor2_1``,
       1,352 ``tielo``, 338 ``tiehi``
     - 6,084
   * - Tie nets (at most eight loads each), pins tied low and high
     - 1,690; 10,478 and 676
   * - Open outputs
     - 4,394
   * - Cell area of the spares
     - 91,377 um2

The plan counted 14 logic cells an island, but its own list (two flip-flops, a
buffer, two inverters, two NAND2, two NOR2, an AOI22, an OAI21, a MUX2 and an XOR2)
has 13, and an island here has 13 and five ties. The plan also expected 200 to 250
islands and 3,000 to 3,500 cells. The count here is higher for three reasons: the
rows along the pin edges hold an island at every column, every trio position costs
three islands, and the bands were too full for the trios to be spread as a grid.
Utilization rises from 54.4% to 57.7%, against the plan's 56.3%.

.. image:: 010-spare-islands.png
   :width: 720
   :alt: The die with its SRAMs, the triplication bands west and in the lower channel,
         the plain islands in rows between the SRAMs, the copies' islands in their
         bands, and the eleven registers beyond 100 um in the copies' bands

What failed on the way
----------------------

- The first routed insertion moved 2,934 of the spares in the bands, up to 143 um,
  and 45 plain spares beside them. The legalizer keeps every cell that is not a
  member of a region out of it, and the spares were in no group.
  ``flow/tmr_regions.tcl``, which builds the copies' regions anew after each edit,
  now adds the spares that lie in a copy's band to that copy's region. Releases 1.0
  and 1.1 rebuilt with the changed script to their recorded DEF and GDS digests.
- dont_touch set on the new cells before their tie connections stopped the ECO
  round (ODB-0369, a connection to a dont_touch cell). It is now set once they are
  connected.
- A trio layout of every band period with alternating columns 79 um apart (two
  trios a period in the west zone) could not be placed: the flip-flop of island
  ``i196a`` found no free run of 35 sites in its band. The west zone's bands are
  46% free, but in short runs, and most periods hold room for one or two islands
  a copy.
- Trios at the channel positions nearest each band period, with further trios at
  the copies' registers beyond the target, failed the same way (``i204c``).
- Trios chosen one at a time, each where it covers the most copy registers still
  beyond the target, among periods whose three bands have two free runs left,
  followed by single islands of one copy and by islands at the registers left: this
  is the insertion kept. Eleven copy registers stay beyond 100 um.
- Trios whose islands take two reserved runs within 40, 60 or 90 um of the position,
  weighting the registers that few positions reach, left 16, 15 and 10 copy registers
  beyond 100 um, with the worst at 129.9, 133.8 and 180.4 um. They were not kept.
- Islands for the sixteen copy registers left without one, placed ahead of every
  trio in a second pass of the kept insertion, took the runs of the trios around
  them: 27 copy registers ended beyond 100 um, and a third pass found no room for a
  trio's island. It was not kept either.
- After the release run, an island at a missed register in the room of one of the
  four nearest islands of its band, which then moves elsewhere in its band only
  where every register it covered keeps an island within 100 um, reached one more
  register (copy b in the west zone, 10 left beyond 100 um, worst still 132.6 um).
  The gain of one register did not justify a new layout and sign-off of the
  release; the swap is left for the next change to the islands.

Coverage
--------

The spare coverage report (``make release12-coverage``) measures every register of
release 1.1 against the nearest complete island on the routed DEF, Manhattan,
centre to centre, and each copy register against the islands in its own copy's
bands. Its bad cases are in ``tests/cases/spare_coverage``.

.. code-block:: text

   distance percentiles (um): 50% 47.15, 90% 77.43, 99% 87.45, 100% 132.56
   group                            registers  worst um  register, nearest island
   tmr_west_a                             138    112.97  u_track.u_loop_tmr_a/state[67]$_DFF_PN0_, i188a
   tmr_west_b                             138    112.54  u_track.u_loop_tmr_b/state[44]$_DFF_PN0_, i188b
   tmr_west_c                             138    132.56  u_track.u_loop_tmr_c/state[121]$_DFF_PN0_, i179c
   tmr_x3_a                               121     87.35  u_sequencer.u_state_tmr_a/state_q[50]$_DFF_PN0_, i215a
   tmr_x3_b                               121     88.38  u_sequencer.u_parser_tmr_b/state_q[4]$_DFF_PN0_, i209b
   tmr_x3_c                               121    123.33  u_sequencer.u_parser_tmr_c/state_q[14]$_DFF_PN0_, i210c
   untriplicated                         5762     89.97  u_tbank0.read_data[42]$_DFF_P_, i105
   spare_coverage: FAIL: 11 registers beyond 100.00 um, worst u_track.u_loop_tmr_c/state[121]$_DFF_PN0_
                   132.56 um from island i179c (tmr_west_c)

Every untriplicated register, the bank read registers along the pin edges included,
has an island within 90 um. The eleven registers beyond 100 um are all in the
copies' bands: two of copy a, one of copy b and three of copy c in the west zone,
and five of copy c in X3. In the release 1.1 layout the nearest free run of 35 sites
in each one's band lies 6 to 63 um away and the second 53 to 117 um away, so no
island of its copy fits near it once the neighbouring islands have taken their
runs. The miss stands in
``signoff/pending`` under ``spare_coverage``. The spare-cell map
(``make release12-map``) reads back against the DEF both ways: every map entry at
its place with its ties, every spare of the DEF in the map.

[frozen] and the ECO targets
----------------------------

The configuration compares the routed layout with the release 1.1 DEF: ports, pins,
pin order, outline, placement, clock tree and netlist. Its one exception is
``spare_*``, the spare cells and their tie nets. The targets were set from the
insertion's counts before the whole run. The nets-rerouted bound takes the factor
of 1.5 of release 1.1 over both the 1,690 tie nets and the 6,084 new cells, because
release 1.1 rebuilt about one neighbour net for each new cell beyond the nets it
touched.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - Cells added
     - exactly 6,084
     - 6,084
   * - Cells removed, moved, resized
     - 0
     - 0, 0, 0
   * - Nets rerouted
     - at most 11,661 (1.5 x (1,690 + 6,084))
     - 3,104
   * - [frozen] netlist and clock tree changes outside ``spare_*``
     - 0
     - 0 (the exception allows 6,084 in the netlist and 676 in the clock tree: the
       spare flip-flops, whose clocks are tied)

Beyond the 1,690 tie nets the router rebuilt 1,414 neighbour nets, 0.23 for each new
cell, fewer than in release 1.1 because the spares took free rows and left most
wires above them alone. Among them are 90 of the 1,063 clock nets, rerouted around
new pins with their cells and sinks unchanged.

Timing, clock and power
-----------------------

``make release12-paths`` reads the setup and hold reports of the two releases'
whole sign-off runs:

.. code-block:: text

   func setup at slow_1p08V_125C: worst +0.3617 before, +0.3518 after (-0.0099 ns)
     +0.3518 (before +0.3617)  sample_valid -> u_loader.phase_step[47]$_DFF_P_
     +0.4057 (before +0.4518)  u_sequencer.u_outbound.word_index[0] -> u_link.u_outbound.storage[0][21]
   func hold at fast_1p32V_m40C: worst +0.0978 before, +0.0986 after (+0.0008 ns)
     +0.0986 (before +0.0988)  u_loader.word[6]$_DFFE_PP_ -> u_tbank2.u_sram
   shift setup at slow_1p08V_125C: worst +2.1576 before, +2.1494 after (-0.0082 ns)
   shift hold at fast_1p32V_m40C: worst +0.1141 before, +0.1161 after (+0.0020 ns)

Every worst slack stays within 0.02 ns of release 1.1. The worst setup path is still
the one from ``sample_valid``. The largest loss among the worst paths, 46 ps, is on
the arbiter's word index into the outbound FIFO, whose wires were rerouted around
spares. The clock report (``make own-checks`` with the release 1.2 layout) gives the
same tree: every ``clk_core`` latency is 4 ps later than in release 1.1 (mean 1.500
against 1.496 ns, spread 0.307 against 0.306 ns at the slow corner), from the
rerouted clock nets and the added wire capacitance nearby. The sign-off's clock
skew is 114 ps in both, its port skew 43.5 ps against 42.9 ps, and the clock slew
62.9 ps against 62.0 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs/009-release-1.1)
     - Release 1.2
   * - Setup slack, slow corner
     - +0.362 ns
     - +0.352 ns
   * - Hold slack, fast corner
     - +0.098 ns
     - +0.099 ns
   * - Scan shift, slow setup and fast hold
     - +2.158 ns, +0.114 ns
     - +2.149 ns, +0.116 ns
   * - Cells placed, cell area, utilization
     - 58,794, 896,388 um2, 54.4%
     - 64,878, 987,765 um2, 57.7%
   * - Wire, vias
     - 3.79 m, 449,325
     - 3.89 m, 474,061
   * - Wire capacitance, sign-off extraction at the slow corner
     - 659.5 pF
     - 683.6 pF
   * - Power at the workload, typical corner (estimate)
     - 46.09 mW
     - 46.13 mW
   * - Leakage at the typical corner
     - 12.5 uW
     - 13.5 uW
   * - Static IR drop, worst rail
     - 0.0695%
     - 0.0697%
   * - Scan chains
     - 886, 885, 891, 887, 886, 885, 886, 333
     - the same

The spares add 8% to the leakage and nothing to the switching power, since their
inputs never move. The extra 43 uW of switching power comes with the 24 pF of wire
capacitance that the rerouted nets and the spares' own pins add.

Scan and test
-------------

The chain check leaves out the 676 spare flip-flops by name while their clock is
tied, and fails on a spare flip-flop that is clocked but on no chain (its bad case
in ``make own-check-cases``). The scan shift simulation passes through all eight
chains, and ``make release12-chains`` finds the lengths of release 1.1. The
integration notes tell the test owner to take every spare of the map off the fault
list.

Sign-off
--------

The first whole run in the working build failed the mutant item, before its
``tool:`` row was listed for the new configuration, and the record, which had no row
yet. It gave the figures above. The second, ``make release12-signoff
SIGNOFF_ARGS=--record``, wrote the figures to ``runs/signoff.csv`` and took 20
minutes with the project's checks:

.. code-block:: text

   PASS  lock design size structure antenna grid equiv placement crossings frozen
         parasitics electrical slack corners bench routing coverage gatesim macros
         constrained clocks exceptions sdc drc power ir lvs rtl goals  (29 checks)
   OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught
                      (0 others proved equivalent) [open: tool: ...]
   N/A   rebuilt levels faults record
   SIGNOFF OPEN ranging_modem_spares (not signed off): 29 passed; open: mutants

The release run followed in a clean checkout of commit 0084de3 beside the lock,
with build/ empty: ``make release10-check release11-check release12-signoff
release12-handoff``, 28 minutes in all, while a CI run shared the machine. Releases
1.0 and 1.1 came out equal to their records, and the release 1.2 DEF and GDS equal to
the working build's. The sign-off command took 18 minutes and gave the same figures:

.. code-block:: text

   PASS  lock design size placement structure antenna crossings equiv grid frozen
         bench parasitics electrical slack corners routing coverage macros drc power
         lvs exceptions clocks constrained sdc ir rtl gatesim goals record  (30 checks)
   OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught [open: tool: ...]
   SIGNOFF OPEN ranging_modem_spares (not signed off): 30 passed; open: mutants

The mutant draw and its six survivors are those of release 1.1, and every survivor's
proof was again stopped by the command's 20-second CPU limit with an empty log. The
eight stand-in proofs pass (``make release11-mutant-proofs``). The project's checks
passed on the release 1.2 layout: scan shift through all eight chains, the four-state
run after reset, triplet spacing (11.34 um), utilization, the clock report, the chain
lengths and the spare-cell map. The spare coverage report failed as above and is
listed open. The hand-off (``make release12-handoff``) wrote and read back every view
of release 1.1 and the spare-cell map: the LEF, the three Liberty models, the
parasitics and constraints read back without a fault, the hand-off netlist is
equivalent to the RTL, and the netlist bench gives 9,349 cycles.

Earlier releases
----------------

``make release10-check`` and ``make release11-check`` compare the routed DEF and
GDS of releases 1.0 and 1.1 with ``runs/release-1.0.sha256`` and
``runs/release-1.1.sha256``. Both passed after the change to
``flow/tmr_regions.tcl``, in the working build and in a clean checkout of commit
0084de3. The release 1.2 DEF and GDS came out the same in both, and their digests
are recorded in ``runs/release-1.2.sha256`` for ``make release12-check``.

Not checked
-----------

- The spares' own function: they are tied and open, and no fix has used them yet.
  A fix's [frozen] ``base_layers`` check against this layout has not been run,
  since there is no fix.
- Eleven copy registers beyond 100 um, above.
- The kit's extra DRC rules and the density check, the stricter antenna deck, ATPG
  and the drop at the chip's level, as for the earlier releases.
