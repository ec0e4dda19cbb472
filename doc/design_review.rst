Design review
=============

The architecture was reviewed before design work by reading it against the
requirements, with each finding shown by a concrete failing case. A second round of
cases came later from the same kind of reading. Nothing was run in either round. Each
table gives the case, its severity, what was changed and the test or run that covers
it. Test
names are runs of the top-level testbench (``+test=NAME``) or project scripts.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 25 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - blocking
     - Three voters over the same three nets are one function, so synthesis keeps one voter and one next-state cone for all three copies. One upset then reaches every copy and the copies sit side by side.
     - Each copy (voter, next state, write decode, flops) is a kept instance ``*_tmr_a/_b/_c`` with all registers kept, a separate reset synchronizer output and an ungated clock.
     - ``scripts/check_tmr_cones.py`` on the synthesized netlist in CI, seen to fail on a merged netlist; spacing report from the routed layout
   * - R2
     - serious
     - An odd pass latency avoids bank conflicts only for two-cycle beats. The multiply pass and two-multiplier radix-4 passes use three-cycle beats, where a latency of 9 collides 253 times a pass.
     - Latency 11 with ``L mod B != 0`` for beats of 2, 3 and 4 cycles; the multiply pass staggers its reads and writes each word when done.
     - ``model/check_schedule.py`` for both multiplier counts in CI; bit-exact search results in the workload run
   * - R3
     - serious
     - Two multipliers take about 9,400 cycles against the 7,200 goal, and their code spectrum overruns a 3,500-cycle guard. A one-chip code generator cannot load the code in 256 cycles.
     - The three multipliers of the architecture were replaced by two at first synthesis, because two come nearer the cell estimate. Their bound is 11,000 cycles. The guard minimum is 4,800 cycles with two (3,500 with three), the loader has a four-chip code generator, and a short guard skips the search and is reported.
     - ``+test=slots`` (guards of ``GUARD_MIN - 1`` and ``GUARD_MIN``); ``FIGURE search_cycles`` of ``+test=workload``
   * - R4
     - serious
     - A four-word table load takes about 21 core cycles, so a sequencer read in the middle sees a new range with an old Doppler, and the write-back can undo a load.
     - Records are read and written whole under one grant, the parser buffers a load, and a load of the slot's link cancels its write-back.
     - ``+test=tables``
   * - R5
     - serious
     - A reset of one domain cuts packets, and without framing the parser takes a held tail word as a header.
     - First-word flags on both links; receivers discard up to the next first word; parser and arbiter abort when the other domain resets.
     - ``+test=resets``: each reset alone with packets cut both ways and an access in the first cycle after it
   * - R6
     - serious
     - The spectrum-bank buses need 278 signals through an 80 um gap with about 199 usable tracks.
     - One 64-bit read bus and one 64-bit write bus; gap widened to about 120 um.
     - Global-route congestion map at each floorplan change; routed overflow zero
   * - R7
     - minor
     - A 300 um channel X2 would be 94% full.
     - X2 is about 420 um.
     - Placement density map and the utilization check
   * - R8
     - minor
     - Frame stage one within 100 um of the north pins does not fit beside the top row.
     - Corridor about 170 um at the top, stage registers within 300 um of their pins.
     - ``scripts/check_floorplan.py`` in CI; frame port timing at sign-off
   * - R9
     - minor
     - Index 512 is written one beat before index 2, so a search that replaces only on a greater metric keeps 512 on a tie.
     - The search compares metric and index, with the index formed from the write address and lane position.
     - ``tie`` and ``tie_early`` cases in ``+test=workload`` and ``+test=slots``; all-zero window and odd lag in ``+test=edges``
   * - R10
     - minor
     - The SRAM read path has about 1.1 ns left once the scan flop's setup and derate are counted, not 1.4.
     - Nothing but a buffer between DOUT and its register.
     - Placed and signed-off timing of the SRAM read paths
   * - R11
     - minor
     - The locked cell ceiling lets synthesis hold three times the estimate.
     - The size is held by the sizing parameter, set to come nearest 32,000 cells and recorded at each synthesis.
     - Cell count in every synthesis record (runs/)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 25 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - With both transforms scaled by 1/2,048 and a product scaled by 1/128, a preamble at a quarter of full scale leaves a correlation peak of about 4 LSB, and a weak one rounds to zero, so rounding picks the lag.
     - Input widened left-justified, the code spectrum saturated into the low eight bits, and the product scaled by 1/4 instead of 1/128, rounded and saturated.
     - Model tests on 30 weak noisy bursts; the weak case in ``+test=workload``
   * - S2
     - serious
     - A reset of one domain cleared the other domain's FIFO half asynchronously, so a word could change while the running side captured it.
     - No FIFO pointer is cleared by the other domain's reset. The half in reset stops, the running half empties the FIFO by moving its own pointer, and both are cleared only while both domains are in reset. Each domain takes the other's reset, its assertion too, only through a two-stage synchronizer on its own clock, so the FIFO controls, the ``link_out`` register and the parser and arbiter see it on their own clock edges (release 3.1). After a core reset the core halves wait until the fabric half's view of it comes back through a synchronizer on ``clk_core``, so a reset shorter than a fabric cycle cannot restart them against the fabric half's acknowledges from before it (release 3.2).
     - ``+test=resets``; ``+test=testmode`` (reset pulses at every fabric phase); ``+test=resets`` with its ``reset_edges`` part (a write whose last word reaches the parser at the first core edge after a fabric reset falls, and the edges of each side) and its ``short_resets`` part (core resets of 8.0 and 1.3 ns that end before the fabric half sees them, and a 0.5 ns fabric reset) and the port checks of every run; sign-off crossings with the acknowledges listed as reset crossings
   * - S3
     - serious
     - The packet parser was single, so one upset in its state could write the same false value into all three configuration copies.
     - The parser's control state is triplicated and each configuration copy is written by the decode of the same copy.
     - ``scripts/check_tmr_cones.py``
   * - S4
     - serious
     - A load that arrived between the record read and the slot start, or after the slot's end but before the write-back, was overwritten by the write-back.
     - The protected window runs from the grant that reads the record to the grant that writes it back; a load of that link inside it cancels the write-back.
     - ``+test=tables``, at both ends of the window
   * - S5
     - minor
     - A time tag latched before the channel had aligned to the burst looked valid and gave the previous link's phase.
     - Every time tag carries the slot index and a tracking-valid flag latched with the phases.
     - ``+test=epoch``
   * - S6
     - serious
     - A core reset in the middle of a four-word record write left a mixed record that was later used as valid.
     - The core reset clears a valid bit for every schedule entry and link record; a complete load sets it, and the sequencer skips and reports any slot whose entry or record is not valid.
     - ``+test=resets`` and ``+test=packets`` (valid bits after a core reset)

Closure
-------

The first complete sign-off (``runs/006-clean-signoff``) left five findings,
which the closure work answered at their causes (``runs/007-closure``).

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 25 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - Seven mutants survived the bench: a read reply one cycle early (no latency was specified), the loop updates fitted instead of checked, and six mutants that change no output (five outvoted in one triplicated copy, one saturation bit that never moves a value) which the sign-off command cannot replace, since its proofs stop at a fixed CPU limit.
     - The read reply latency is specified and checked on every reply. The bench checks the loop updates in the fifth, sixth and seventh cycles. Each masked mutant is proved masked on its smallest unit.
     - Every bench run; ``make mutant-proofs`` and ``make mutant-proof-cases``; ``signoff/pending``
   * - C2
     - serious
     - Global routing left 396 tracks over capacity on 198 edges before detailed routing, at the mouth of the east corridor where the frame registers and their hold cells had packed.
     - Frame registers in an array beside their pins; soft blockages over the SRAM channels, the corridor and a column west of the banks; bank edges on the router's grid; Metal2 and Metal3 derated as in the placer.
     - ``runs/007-closure`` (no overflow before detailed routing), ``scripts/congestion_map.py``
   * - C3
     - serious
     - Setup after the clock tree read -1.49 ns: redrawing the triplication regions drew repair buffers up to 931 um into the copies' bands.
     - Buffers that also drive logic outside their copy are split, and each copy's reset synchronizer sits in the bands of that copy.
     - ``make stage-timing`` in ``runs/007-closure``
   * - C4
     - minor
     - The clock tree had 34 levels and 2.33 ns of insertion on a 7.52 ns clock, because the distance between buffers was rounded up to 151 um and repeated on every branch.
     - No set distance, strong buffers only, clock pin at the middle of the west edge.
     - ``make clock-report`` in ``runs/007-closure``
   * - C5
     - minor
     - The flow had no ECO stage, so a late fix had no scripted path through extraction, repair and incremental routing.
     - ``make eco`` on the routed design, which changes nothing when no violation is left.
     - ``make eco-case`` (a damaged copy mended with a clean route)

Release 1.1 change
------------------

The loss-of-lock flag of release 1.1 (TIME_TAG header bit 18) was read against the
released interface, specification and RTL of the time tagger and the tracking channel
before the change was made. It is built as a functional ECO on the routed database of
release 1.0 (``runs/009-release-1.1``).

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 25 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - A tag lost on the outbound path takes its loss report with it. Tag N is stored with lock lost set and clears the history, a fabric reset then empties the outbound FIFO, and tag N+1 arrives with the bit clear, so the processor differences across the loss.
     - The outbound arbiter keeps a lost-tag flag, set while it sees a fabric reset and cleared when a time-tag header enters the FIFO. The first time tag written after a fabric reset, or after a partly sent tag was dropped, has the bit set.
     - ``+test=tag_loss`` (fabric resets with a tag waiting in the core, with a tag half taken from ``link_out``, and with a tag partly in the FIFO)
   * - E2
     - serious
     - Tracking valid cannot see a short loss. With a threshold of 8 and the counter at 15, two failed dumps take it to 13, and a half-cycle slip of the carrier loop lets it climb back, so tracking valid never falls and the bit stays clear.
     - Every dump whose lock test fails also sets the history. With a threshold of zero the bit reports tracking gaps, failed dumps and lost tags only.
     - ``+test=phase_jump`` (a half-cycle jump fails a dump while the counter stays at the threshold), ``+test=threshold_zero``
   * - E3
     - serious
     - The netlist is flat and header bit 18 is a constant folded into the arbiter's outbound data logic, so gating placed beside the tagger would add 1.2 to 1.8 mm to a path class that was the worst at first placement.
     - The patch has two sites: the history and entry bits beside the tagger, and the header bit term and lost-tag flag beside the arbiter's registers. The arbiter cone and the FIFO bits count in the ECO targets and the [frozen] exceptions.
     - Sign-off timing of the ECO in both modes; [frozen] figures in ``runs/009-release-1.1``
   * - E4
     - minor
     - The clock tree's leaves are at the fanout limit of eight, so new flip-flops on them would break the fanout limit and change the tree.
     - A new leaf buffer at each site, a copy of a neighbouring leaf fed from that leaf's input net, listed with the new flip-flops under the [frozen] exceptions.
     - Sign-off electrical and clock checks of the ECO; clock report before and after
   * - E5
     - minor
     - The history's reset value cannot be seen at the ports, because tracking valid is low for thousands of cycles after a core reset, so a mutant of it survives.
     - Stated in the specification.
     - None; no test can reach it

Release 1.2 change
------------------

The spare-cell islands of release 1.2 were read against the floorplan, the
triplication bands and the scan plan of the routed release 1.1 layout before they
were built. They are added as a base-layer ECO on that database
(``runs/010-release-1.2``).

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 25 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - A plain 100 um grid cannot keep every register within 100 um of an island. The halo edges with SRAM pins lie at different heights, no grid offset puts a row within 50 um of all of them on their free sides, and a bank read register midway between columns ends about 117 um from the nearest island, on the paths with the tightest wire budget.
     - Islands set out channel by channel: a full row along each pin-edge keep-out, rows and columns at most 100 um apart elsewhere, and the 100 um bound measured on the legalized DEF.
     - Spare coverage report on the release 1.2 DEF, every register against the nearest island (seen to fail on ``tests/cases/spare_coverage``)
   * - F2
     - serious
     - Rotating islands through copies a, b and c leaves a copy-a register up to 150 um from any copy-a island, and a fix that takes a nearer copy-b spare puts copy-a logic in a b band, where the bands no longer give the 10 um spacing.
     - In each triplication zone a position holds a trio, one island in each copy's band of the same 56.7 um period.
     - Spare coverage report per copy; triplet spacing report on the release 1.2 DEF
   * - F3
     - serious
     - The test owner is told only of the spare flip-flops, but every spare's tied and open pins are untestable. A fix that wires only a spare flip-flop's clock leaves functional state outside every chain, and the chain check reads unused spares as scan cells on no chain.
     - Integration notes: every spare of the map off the fault list, and a used spare flip-flop stitched into the nearest chain of its domain with the chain order issued again. The chain check leaves out unused spares by name.
     - Chain check and scan shift simulation on the release 1.2 layout; integration notes
   * - F4
     - minor
     - A nets-rerouted bound taken from the tie nets alone fails, because release 1.1 rerouted about one neighbour net per new cell beyond the touched nets.
     - The bound is set before the whole run from both the tie nets and the new cells.
     - [frozen] figures of the release 1.2 sign-off

Release 1.3 change
------------------

The two changes of release 1.3, one tag per strobe pulse and the ``STATUS`` clear,
were read against the routed release 1.2 layout, its spare map and the released
interface before the fix was made. They are built as a metal-only fix on that
database (``runs/011-release-1.3``).

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 25 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - The tagger sits among registers on gated clocks. A leaf fed from a transform-clock net clocks the previous-strobe register only during transforms, so idle strobes after a reset make no tag, and after a search closes the gate each high cycle makes a tag again.
     - The new leaf is fed from the parent net of the first strobe stage's own ungated ``clk_core`` leaf.
     - Strobes in idle after a reset and after a search in the patched bench on the RTL and the routed netlist; the patch script refuses a gated leaf (``make metal-patch-cases``); sign-off clocks and equivalence
   * - G2
     - serious
     - A synthesis of the patched RTL uses cell types that no spare has and folds the clear into the saturation logic, so a mapping of it stops or adds cells.
     - The patch netlist is built in the islands' types only, cut at nets of release 1.2 (each copy's voted address and write terms, event nets, and the counter registers' next-state nets, scan links and scan enables), and proved equivalent to a synthesis of the patched RTL.
     - Cell types of the patch report; ``make release13-patch-equiv`` and its bad case ``release13-patch-equiv-bad``; [frozen] cells added 0
   * - G3
     - serious
     - A touched net is routed again whole. The clock parent net, spare tie nets and chain links can carry Metal5 and Via4 shapes, which a route on Metal1 to Metal4 removes.
     - The patch script reads each touched net's layers from the release 1.2 DEF and passes over spares and links on such nets, unless the cut table allows a spare with its reason; the tie net of an allowed spare only loses pins and is cut back on the lower metals. The clock parent and any held net that only gains pins keep their wiring and get a branch on Metal1 to Metal4. The stage holds every other net with held-layer wiring.
     - Mask change list; [frozen] held layers; the stage's DEF comparison
   * - G4
     - serious
     - The new leaf loads its parent net with one more buffer and a branch, so the sibling leaves arrive later and paths that the patch does not touch move.
     - The target is each mode and corner's worst setup and hold within 0.02 ns of release 1.2; the sibling leaves' paths are reported with the patch's. The metal-only stage keeps patch wires off the tracks beside the nets of release 1.2's worst setup paths.
     - ``make release13-paths`` and ``release13-metal-paths``
   * - G5
     - minor
     - A reset on the previous-strobe register tags a pulse held across the reset's end (reset value 0) or loses one rising in the first cycle after it (stored inverse).
     - No reset: the register samples the strobe through the core reset.
     - Pulses held across the reset's end and rising in the first cycle after it, in the patched bench
   * - G6
     - minor
     - Each copy's clear reaches sixteen gate inputs over several islands, beyond the fanout limit of eight for an x1 driver, and copy c's islands lie farthest.
     - Two spare ``buf_4`` a copy, beside its decode, drive eight loads each; copy c's wires are timed as patch paths.
     - Sign-off electrical check; patch path report
   * - G7
     - minor
     - The integration notes take every spare of the map off the fault list, which would drop the used spares, now logic under test.
     - Only unused spares and the tied pins of used ones leave the fault list.
     - Integration notes, section Release 1.3

Release 2.0 change
------------------

Release 2.0, register clock gating built again from synthesis on the release 1.3
outline, was read against the requirements, the architecture and release 1.3's sign-off
power before any design work. It is recorded in ``runs/012-release-2.0``.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 25 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - serious
     - Gating the 3,020 enable registers alone very probably misses 36.9 mW. The goal lies 9.25 mW below release 1.3, which is 82% of the 11.3 mW that these registers draw, and part of that is already saved while the unit gates are closed. A gate's clock pin runs every cycle at about one register's 3.7 uW, so a few hundred gates cost about 1 mW and the mean enable duty would have to stay near 10%. A correlator bank loads on every sample (15%) and the engine's beat registers every second cycle.
     - A bank-by-bank estimate from release 1.3's workload activity and the kit's Liberty power before synthesis. The triplicated copies (about 980 registers, 4.65 mW, reloading every cycle) are gated too, by an RTL patch with the estimate as its reason: a gate whose enable is "next state differs from state", cycle for cycle equal to release 1.3, upsets included.
     - ``make release20-estimate`` against ``make release20-power-breakdown``; the sign-off goal ``power_mw``; ``make release20-copy-proofs`` and its bad case ``copy-proof-cases``
   * - H2
     - minor
     - The architecture both forbade and allowed gates inside a copy. Synthesis can infer an enable only on a copy register that holds its own value instead of the vote. Gating it keeps an upset until that register's next write, and an upset of the same bit in another copy then outvotes the good one.
     - Synthesis infers no gate inside a copy, and the gate check fails if one is there. The copies get only the gates of the patch. The specification lists the copy registers that hold their own value (none).
     - ``make release20-gate-check`` and ``release20-routed-gates``, seen to fail in ``make gate-check-cases``; specification, section Clock gates of the copies
   * - H3
     - minor
     - Islands added after detailed placement meet the same full band rows as in release 1.2, and the eleven far copy registers stay beyond 100 um.
     - The islands are fixed in the copies' bands right after the bands are made, before global placement, and coverage is measured per copy on the placed DEF.
     - ``make release20-coverage`` (placed DEF) and ``release20-routed-coverage`` (routed DEF), seen to fail in ``make spare-check-cases``; ``make spare-floorplan-cases``
   * - H4
     - minor
     - "Utilization falls where it falls" conflicts with the 48% start held by the floorplan check, since removing the recirculating multiplexers takes about 44,000 um2 (1.6 points of the core) away.
     - The starting utilization is derived in the specification and held by the floorplan stage.
     - ``scripts/start_utilization.py`` before every floorplan, seen to fail in ``make start-utilization-cases``; ``make release20-floorplan-check``
   * - H5
     - minor
     - "Every other check of release 1.3 holds" includes the ECO targets, which a new implementation fails by design (cells added, moved and resized zero, the frozen base layers and clock tree, slack within 0.02 ns, the mask list).
     - The checks that carry over are listed, and the ECO-only targets are named as not applying.
     - ``signoff/ranging_modem_low_power.toml``, ``flow/release20_signoff.mk``; ``runs/012-release-2.0``
   * - H6
     - minor
     - The insertion delay was only to stay "near" 1.50 ns. A bank under a unit gate passes two gates in series, and if the tree builder pads the other branches to match, insertion grows. The chip's boundary timing then shifts although the outline is frozen, and the padding buffers run every cycle.
     - Mean insertion at the port registers within 0.1 ns of release 1.3's. A second gate takes the place of a buffer level.
     - ``make release20-clock-compare``, seen to fail in ``make release20-own-check-cases``; sign-off ``clock_latency_ns``

Release 3.0 change
------------------

Release 3.0, the release 2.0 function signed off with the core clock at 150 MHz, was
read against the requirements, the architecture with its release 3.0 section, the new
limits, release 2.0's measured figures and constraints and the kit's SRAM Liberty. It
is recorded in ``runs/013-release-3.0``.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 25 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - J1
     - serious
     - A copy gate's enable registered one cycle early stops the copy repairing an upset at the next edge. An upset at cycle t is reloaded at edge t+1 in release 2.0, but an enable written as "next after next differs from next" stays low then, and a second upset of the same bit in another copy flips the vote. A proof from reset passes this, one from any register state fails in cycle 1.
     - An enable is precomputed only in a loop or sequencer state copy, ORed with the same-cycle scrub term, with its register in the copy's cone and band, never in a configuration or parser copy. Release 3.0 precomputes none: the sequencer copies' sample-count banks are built for a cycle with and without a sample, and the sample selects last.
     - ``make release30-copy-proofs`` (any register state); ``make release30-forced-upset``, seen to fail in ``make forced-upset-cases``; triplet spacing
   * - J2
     - minor
     - A gate cannot be placed lower in the tree: every release 2.0 gate already sits directly above one leaf. A bank split from eight bits to four removes one OR level, about 0.1 ns of the 0.39 ns needed.
     - Option dropped. The copies' next-state logic is a class of its own in the re-timed table and restructured where it fails; each extra gate from a split is priced at about 3.3 uW.
     - ``make release30-retime`` and ``make release30-classes``; ``make release20-gating-checks`` on release 3.0; power breakdown
   * - J3
     - minor
     - The read-path floor of 0.6 ns holds only at the Liberty table's smallest slew and load. At 0.11 ns clock slew and 10 fF the 256x48 reads in 5.33 ns, leaving about 0.35 ns, and the register sits beyond the 40 um halo.
     - About 0.35 ns for the DOUT wire and skew. No buffer on a DOUT net, and each read register at its pin just outside the keep-out (``flow/sram_read_registers.tcl``).
     - ``make release30-sram-reads``, seen to fail on release 2.0's layout in ``make sram-reads-case``; sign-off setup at the slow corner
   * - J4
     - minor
     - Release 2.0's constraints write 7.52 as a fixed number in the crossing, reset-port and gate-enable bounds. A re-time that only sets the period keeps them, and a mode sourcing them fails ``max_delay_ns`` of 6.667.
     - Release 3.0 has its own constraints (``constraints/*_fast.*``), in which every ``set_max_delay`` follows the core period. Release 2.0's files are unchanged.
     - Sign-off ``sdc`` and ``constrained`` in both modes; ``make release30-early``; ``make release20-check``

Results
-------

Every bench run named above passes on the RTL and on the synthesized and routed
netlists (sign-off run ``008-release``). The schedule check passes for
both multiplier counts. The cone check passes on the synthesized netlist, and the
spacing report on the routed layout gives 11.34 um between copies. For R6, the overflow
at the first complete sign-off (C2) lay nearly all where the frame registers had
packed at the mouth of the 80 um east corridor. After the closure changes nothing
overflows before detailed routing, and the router finishes with no violations. For R11, the first synthesis gave
50,902 cells with three multipliers and 48,730 with two, so the build has two. For
C3, setup after the clock tree reads within 0.1 ns of the routed sign-off figure,
and for C4 the tree has 9 levels and about 1.5 ns of insertion at the slow corner.

For E1 and E2, ``+test=tag_loss``, ``+test=phase_jump`` and ``+test=threshold_zero``
pass on the patched RTL and in the sign-off's gate simulation of the routed release
1.1 netlist, and each of six wrong versions of the rule fails at least one of the
bench's runs. For E3, the release 1.1 sign-off passes setup and hold in both modes
(+0.362 ns and +0.098 ns) and [frozen] with 62 cells added, 16 removed and none moved.
For E4, the new leaves arrive within 39 ps of their neighbours and the electrical and
clock checks pass (``runs/009-release-1.1``). E5 has no test.

For F1, every register outside the triplicated copies has an island within 90 um
on the routed release 1.2 DEF, the bank read registers along the pin edges
included (worst ``u_tbank0.read_data[42]``, 90.0 um). For F2, 766 of the 777 copy
registers have an island of their own copy within 100 um, and 11 do not (worst
132.6 um): their bands have no free runs for the island's flip-flops near them.
This stays open. The spacing report still gives 11.34 um between copies. For F3,
the chain check leaves out the 676 unused spare flip-flops, fails on a clocked spare
off every chain in its bad case, and the scan shift passes through all eight chains
with the lengths of release 1.1. For F4, the bound was 1.5 times the 1,690 tie nets
and 6,084 new cells (11,661), and the sign-off measured 3,104 rerouted nets
(``runs/010-release-1.2``).

For G1, the previous-strobe register is clocked by a new leaf on the parent net of
``strobe_1``'s own ungated ``clk_core`` leaf, the patch script refuses a gated leaf
in its bad case, and the strobe cases after a reset and after a search pass on the
patched RTL and on the routed netlist. For G2, the patch netlist has 107 cells of the
islands' types only and is equivalent to a synthesis of the patched RTL before and
after routing, a decode reading the wrong address bit is not, and [frozen] measured
no cell added. For G3, none of the 254 nets routed again whole has Metal5 or Via4
shapes, the clock parent and copy a's address tap ``_03327_`` keep their wiring with
a branch, one allowed spare's tie net with Metal5 (``spare_i210a_tie_lo3``) is cut
back on the lower metals, and the mask change list and [frozen] show Metal5, Via4 and
the top layers unchanged. G4 is met: the error counters take the clear through their
scan inputs, so their next-state paths stay, and every worst setup and hold slack
stays within 0.02 ns. Shift setup at the fast corner moves most, by 15.2 ps (+5.490
to +5.474 ns), on a path through an event net that feeds a scan-input select; the
first routing of this patch, without the blockages beside the worst paths and with
the select on the nearest clean spare, had moved it by 23.7 ps. The new leaf's
siblings are reported with the patch's paths. For G5, the pulses held across the reset's end and rising in the
first cycle after it pass in the patched bench. For G6, each copy's two clear
buffers sit beside its decode and drive eight loads each, and the electrical check
passes. For G7, the integration notes take only the unused spares and the 44 tied
inputs of used ones off the fault list (``runs/011-release-1.3``).

For H1, the estimate gave 28.1 mW with every bank worth a gate gated. Synthesis
gates 1,410 of the 3,020 enable bits, because it leaves ungated every enable that
depends on the other clock, and the recorded sign-off measured 35.869 mW against
36.9 mW (``runs/012-release-2.0``). The copies' 771 registers sit behind 102 gates,
none clocked in more than 12.4% of cycles. The patched copies are proved equal to
release 1.3's (4 of 4), and a bank compare without its top bit gives a
counterexample. For H2, the gate check finds no inferred gate inside a copy in the
synthesized and the routed netlist, and fails on each of its three bad cases. For
H3, every register has an island within 100 um on the routed release 2.0 DEF, a
copy's register one of its own copy (worst 92.6 um), the eleven of release 1.2
included. For H4, the start is 51.2%, above 48% because synthesis keeps the
multiplexers of the ungated enables and because of the plain islands (specification,
section Floorplan). For H5, the [frozen] table holds only ports, pins, pin order and
outline, and all four pass. For H6, the mean arrival at the port registers at the
slow corner is 1.565 ns against release 1.3's 1.496 ns (+0.069 ns), and that of
``clk_fabric`` moved by +0.096 ns, both within 0.1 ns. The clock skew grew from 119
to 167 ps.

For J1, release 3.0 registers no enable early: the sequencer copies' sample-count
banks are split on ``sample_valid`` instead, and each bank still compares its next
state with the copy's own bits. The copy proofs from any register state against
release 2.0's copies pass (4 of 4), the forced-upset run reloads every one of 204
upsets at the first edge with no voted output changed and fails on a copy whose
enable leaves out the scrub term, and the copies stand 11.34 um apart with their
gates and enable logic in their cones. For J2, no bank was split: the copy gate
enables keep +0.082 ns, the least of any class, and the gating checks pass in both
modes at all three corners. For J3, no DOUT net has a buffer and every read register
stands 61 to 78 um from its pin, and the read class keeps +0.547 ns at the slow
corner (``runs/013-release-3.0``). For J4, the early check and the sign-off give a
largest ``set_max_delay`` of 6.667 ns in both modes, and release 2.0 still rebuilds
to its recorded digests.
