Release history
===============

The block has had eight releases on one outline. Release 1.0 was built from the RTL
to GDS, and releases 1.1 to 1.3 are changes on the routed database of the release
before each. Releases 2.0, 3.0, 3.1 and 3.2 were built again from synthesis on the
same outline, pins and pin order. Releases 1.0, 2.0, 3.0, 3.1 and 3.2 build from the
checkout to their recorded DEF and GDS. The ECO layouts of releases 1.1 to 1.3 are
outside the build and run at commit c5e1df1 (section Building the earlier releases).
No release is signed off. Each whole run passes every
check of the sign-off command but the mutant catch rate, which stands in
``signoff/pending`` as a fault of the command under each release's configuration.

The targets and the figures of releases 3.1 and 3.2 are in the table of the
`README <../README.rst>`_, those of releases 2.0 and 3.0 in their run records, and
those of releases 1.3 and 2.0 in the section below.
Every figure names the run behind it, and the run records are in ``runs/``.

Releases
--------

Release 1.0
~~~~~~~~~~~

Release 1.0 is the full build. Its figures come from ``runs/008-release``, and it was
released at commit 393fa6a. Between the first sign-off and this release,
``runs/007-closure`` closed the global-route overflow, the setup dip after the clock
tree, the clock tree's depth (9 levels instead of 34, 1.49 ns insertion instead of
2.33 ns), an ECO stage, the read reply latency and the loop update timing in the
bench, and the search goal, whose locked bound is now the two-multiplier one.

Release 1.1
~~~~~~~~~~~

Release 1.1 is release 1.0 with one change, made as a functional ECO on the routed
release 1.0 database. TIME_TAG header bit 18, ``lock_lost``, tells the navigation
software that a tag's carrier phase cannot safely be differenced against the previous
tag (specification, section Loss of lock). The RTL, bench and model of release 1.0
stay unchanged, and the change is a set of patches in ``eco/``. The figures come from
commit b6bc2f2 (``runs/009-release-1.1``), and the release was made at commit bf9f4a1.

The release adds the loss-of-lock flag with its bench runs, the scripted functional
patch, the [frozen] comparison with release 1.0 and the ECO targets. The patch joins
its two sites with six new nets rather than one, because the synthesized cone carries
the bit through the multiplexer of all four time-tag words. The reset values of the
loss history, which no port shows, are not tested, and the bench lists the tags whose
bit it cannot predict. ``runs/009-release-1.1`` shows the patch
(``runs/009-patch-sites.png``).

Release 1.2
~~~~~~~~~~~

Release 1.2 is release 1.1 with 338 spare-cell islands (6,084 cells) added to its
routed database before tape-out, so that later fixes can change the metal and via
masks only. It changes no function and moves, resizes or removes no cell of release
1.1. The figures come from commit 0084de3 (``runs/010-release-1.2``).

The release adds the islands, their coverage report and map, the [frozen] comparison
with release 1.1 and its targets. Eleven triplicated registers have no spare island of
their own copy within 100 um, and that miss stays open in ``signoff/pending`` under
``spare_coverage``. ``runs/010-release-1.2`` shows the islands
(``runs/010-spare-islands.png``).

Release 1.3
~~~~~~~~~~~

Release 1.3 is release 1.2 with two changes, made as a metal-only fix on its routed
database with 107 of its spare cells (``runs/011-release-1.3``). It adds the
one-tag-per-pulse and status-clear rules with their bench cases, the patch netlist in
the spares' cell types, the metal-only stage, the [frozen] comparison with release 1.2
with its held layers, the marked spare map and the mask change list. Its RTL, bench
and model changes are patches in ``eco/release-1.3``.

The clear reaches the error counters through their registers' scan inputs (each
copy's clear ORed with ``scan_en`` drives their scan enables), so their next-state
paths stay as in release 1.2. The worst slack of each mode and corner stays within
the 0.02 ns allowed. Shift setup at the fast corner moves most, +5.474 ns against
+5.490 ns, on a path through an event net that feeds a scan-input select, and func
setup is +0.351 ns against +0.352 ns. The metal-only stage keeps the patch wires off
the tracks beside the nets of release 1.2's worst paths. That event's select starts
on a spare whose tie net has Metal5, which the cut table allows and which is cut back
on the lower metals. The check of a copy's clear forced wrong runs outside the
sign-off bench (``make release13-forced-rtl``, ``make release13-forced-netlist``).
``runs/011-release-1.3`` shows the spares used by the fix
(``runs/011-metal-fix.png``).

Release 2.0
~~~~~~~~~~~

Release 2.0 builds release 1.3's function again from synthesis with register clock
gates, on the release 1.3 outline with the same pins and pin order
(``runs/012-release-2.0``). It draws 35.9 mW on the workload against release 1.3's
46.2 mW. Synthesis infers the gates from the registers' enables, and each
triplicated copy gets a gate for every bank of at most eight registers, opened when
the bank's next state differs from its state (``eco/release-2.0``). It is weaker
than release 1.3 in these points:

- The clock skew is 167 ps against release 1.3's 119 ps, and the mean arrival of
  ``clk_core`` is 1.566 ns against 1.501 ns. At the port registers the mean moved by
  +0.069 ns on ``clk_core`` and +0.096 ns on ``clk_fabric``, inside the 0.1 ns limit
  but close to it.
- Synthesis leaves ungated every enable that depends on a value from the other
  clock: the tagger's tag queue, the sequencer's reply buffer and link table, the
  core side of the outbound FIFO and part of the tracking unit, about 1,600 bits.
- The workload power is 35.869 mW against the goal of 36.9 mW, and the estimate
  before synthesis gave 28.1 mW, mainly because of the ungated enables.

``make release20-signoff`` builds release 2.0 under ``build/release-2.0`` and runs
the whole sign-off with ``signoff/ranging_modem_low_power.toml``, the project's
checks (the gating checks and the clock comparison with release 1.3 among them) and
the mutant proofs. ``make release20-handoff`` writes, reads back and collects its
views, and ``make release20-check`` compares its DEF and GDS with
``runs/release-2.0.sha256``.

Release 3.0
~~~~~~~~~~~

Release 3.0 is release 2.0's function signed off with the core clock at 150 MHz
(``runs/013-release-3.0``). Its constraints bound every one-period path by 6.667 ns,
the loader's carrier steps and the sequencer copies' sample-count banks let
``sample_valid`` select last, each SRAM read register stands at its pin with no
buffer on its DOUT net, and 193 explicit gates clock the enables that release 2.0
left ungated. Its worst setup path was a sequencer copy's gate enable at +0.083 ns,
and its clock skew 229 ps. ``make release30-signoff`` builds and signs it off with
``signoff/ranging_modem_fast.toml``, ``make release30-handoff`` collects its views
and ``make release30-check`` compares its DEF and GDS with
``runs/release-3.0.sha256``.

Release 3.1
~~~~~~~~~~~

Release 3.1 is release 3.0 with each clock domain seeing the other's reset only
through a synchronizer on its own clock, for the assertion as well as the release
(``runs/014-release-3.1``). Its setup slack was +0.226 ns, its clock skew 245 ps, and
a core reset that ended before the fabric half had seen it could restart the link's
core halves against the fabric half's old handshake. ``make release31-signoff`` builds and signs it
off with ``signoff/ranging_modem_resets.toml``, ``make release31-handoff`` collects
its views and ``make release31-check`` compares its DEF and GDS with
``runs/release-3.1.sha256``. Release 3.2, in the README, mends the short reset and
the skew.

Releases 1.3 and 2.0 against the specification
----------------------------------------------

The release 1.3 figures come from ``make release13-signoff`` in a clean checkout of
commit a91ee68 (``runs/011-release-1.3``). The spare coverage is that of the release
1.2 islands (``runs/010-release-1.2``), which release 1.3 leaves in place. The
release 2.0 figures come from ``make release20-signoff`` in the working build, on
the layout of commit 555f473, and were recorded in commit 546088e
(``runs/012-release-2.0``). A clean checkout of commit ee0ab56 rebuilt releases 1.0
to 2.0 to their recorded digests with ``make release10-check release11-check
release12-check release13-check release20-signoff release20-handoff
release20-check``, and its release 2.0 sign-off gave the same figures (SIGNOFF OPEN,
30 passed, the mutant item open).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.3
     - Release 2.0
   * - Core clock, setup at the slow corner with 5% OCV
     - 7.52 ns
     - met, +0.351 ns worst slack
     - met, +0.279 ns
   * - Fabric clock, scan shift
     - 20 ns, 40 ns
     - met in both modes (shift +2.148 ns, and +5.474 ns at the fast corner, 15 ps
       below release 1.2)
     - met in both modes (shift +2.170 ns, +5.456 ns at the fast corner)
   * - Hold at the fast corner
     - 50 ps uncertainty
     - met, +0.099 ns
     - met, +0.081 ns
   * - Search, last preamble sample to result packet
     - 11,000 cycles with two multipliers (7,200 with three)
     - 9,349 cycles on the RTL and on the routed netlist, two multipliers
     - 9,349 cycles on the RTL and on the routed netlist
   * - Cells
     - about 32,000 (estimate), planned at about 49,000 after the first synthesis, at
       most 64,000
     - 64,878 placed as in release 1.2, 6,084 of them spares, 107 spares used
     - 48,059 at synthesis, 64,008 placed, 5,868 of them spares
   * - Outline and utilization
     - aspect at most 1.25, 48% at the start, die at most 2,921,000 um2
     - die 1,839.36 x 1,587.60 um (2,920,168 um2), aspect 1.17, 57.7% routed
     - release 1.3's outline and pins, 51.2% at the start, 57.7% routed
   * - Triplet spacing
     - at least 10 um
     - 11.34 um
     - 11.34 um, the copies' gates, enable logic and gated-clock buffers in their
       cones
   * - Static IR drop
     - 3% per rail
     - 0.070% from the TopMetal1 straps (block only), with 46.2 mW at the workload
       (typical corner, estimate)
     - 0.071%, with 35.9 mW
   * - Epoch strobe to latched phase
     - constant, at most 3 cycles
     - 2 cycles after a pulse's first high cycle, one tag a pulse
     - as release 1.3, in the bench
   * - Lock lost
     - the rule of the specification (section Loss of lock)
     - checked on every time tag of every bench run
     - as release 1.3
   * - Pass latency
     - at most 11 cycles
     - 11 cycles in all passes (``model/check_schedule.py``)
     - 11 cycles
   * - ECO on the earlier release's routed database
     - no cell moved
     - 0 moved, 0 removed, 0 added, 0 resized, 274 nets rerouted, and only Metal1 to
       Metal4 and Via1 to Via3 changed
     - does not apply (new layout)
   * - Spare island near every register
     - within 100 um, of the register's own copy where it is triplicated
     - 6,528 of 6,539 registers, 11 in the copies' bands up to 132.6 um (open)
     - every register, worst 92.6 um
   * - DRC, LVS, antennas, routing
     - clean
     - clean
     - clean
   * - Mutants caught
     - 85% of 30, 70% of 20 in control
     - 80% and 95% on the patched RTL, the six survivors proved masked (open)
     - 77% and 90%, the nine survivors proved masked (open)
   * - Workload power, typical corner (estimate)
     - at most 36.9 mW from release 2.0 (80% of release 1.3)
     - 46.15 mW
     - 35.87 mW
   * - ``clk_core`` mean insertion delay, slow corner
     - within 0.1 ns of release 1.3 at the port registers, from release 2.0
     - 1.501 ns, 1.496 ns at the port registers
     - 1.566 ns, 1.565 ns at the port registers (+0.069 ns, and +0.096 ns for
       ``clk_fabric``)

Measured results
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.2
     - Release 1.1
     - Release 1.0
   * - Core clock, setup at the slow corner with 5% OCV
     - met, +0.352 ns worst slack
     - met, +0.362 ns worst slack
     - +0.360 ns
   * - Fabric clock, scan shift
     - met in both modes (shift +2.149 ns)
     - met in both modes (shift +2.158 ns)
     - as release 1.1
   * - Hold at the fast corner
     - met, +0.099 ns
     - met, +0.098 ns
     - +0.095 ns
   * - Search, last preamble sample to result packet
     - 9,349 cycles on the RTL and on the routed netlist, two multipliers
     - 9,349 cycles on the RTL and on the routed netlist, two multipliers
     - as release 1.1
   * - Cells
     - 49,162 at synthesis, 64,878 placed, 6,084 of them spares
     - 49,162 at synthesis, 58,794 placed
     - 48,984, 58,748
   * - Outline and utilization
     - the same outline, 57.7% routed
     - die 1,839.36 x 1,587.60 um (2,920,168 um2), aspect 1.17, 54.4% routed
     - the same outline, 54.4%
   * - Triplet spacing
     - 11.34 um
     - 11.34 um, the cones of all copies judged on the routed design
     - as release 1.1
   * - Static IR drop
     - 0.070%, 46.1 mW
     - 0.070% from the TopMetal1 straps (block only), 46.1 mW
     - 0.070%, 46.0 mW
   * - Epoch strobe to latched phase
     - 2 cycles
     - 2 cycles, checked by ``+test=epoch``
     - as release 1.1
   * - Lock lost (release 1.1)
     - as release 1.1
     - checked on every time tag of every bench run, with three runs of its own
     - sent as zero
   * - Pass latency
     - 11 cycles
     - 11 cycles in all passes (``model/check_schedule.py``)
     - as release 1.1
   * - ECO on the earlier release's routed database
     - 0 moved, 0 removed, 6,084 added, 3,104 nets rerouted
     - 0 moved, 16 removed, 62 added, 201 nets rerouted
     - (the ECO base)
   * - Spare island near every register (release 1.2)
     - 6,528 of 6,539 registers, 11 in the copies' bands up to 132.6 um (open)
     - no spares
     - no spares
   * - DRC, LVS, antennas, routing
     - clean
     - clean
     - clean, and the kit's extra DRC rules run once as a record
   * - Mutants caught
     - 80% and 95%, the same draw
     - 80% and 95%, the six survivors proved masked
     - the same draw and survivors

Of the 30 mutants drawn, 24 are caught, and releases 1.1 and 1.2 draw the same 30 as
release 1.0. ``make mutant-proofs`` proves each of the six survivors masked on its
smallest unit, and ``make release11-mutant-proofs`` does the same on the patched copy.

Building the earlier releases
-----------------------------

The ECO layouts of releases 1.1 to 1.3 are built by ``flow/release11.mk``,
``release12.mk``, ``release13.mk`` and ``release13_patch.mk`` with the scripts that
only they run (among them ``scripts/functional_patch.py``,
``flow/functional_patch.tcl``, ``scripts/spare_islands.py``, ``flow/spare_islands.tcl``,
``scripts/metal_patch.py`` and ``flow/metal_fix.tcl``). These files stay in the tree
but are outside the build and CI, and the targets below for releases 1.1 to 1.3 run
at commit c5e1df1. A clean checkout of commit 203bd75, whose build files are those
of c5e1df1, rebuilt each release there to its recorded digests. So do release 2.0's sign-off and own checks, whose [frozen] table and clock
comparison read the release 1.3 layout, and its power estimate (``make
release20-estimate``). Release 2.0's layout, hand-off and digest check, and releases
3.0 to 3.2, build from the current checkout, whose ``flow/sources.mk`` makes the
patched sources of releases 1.1 and 1.3 that every later release builds on.

Release 1.0 is what ``make signoff`` builds, and ``make release10-check`` compares its
DEF and GDS with the digests in ``runs/release-1.0.sha256``.

Release 1.1 is built under ``build/release-1.1``. ``make release11-src`` copies the
RTL, bench and model and applies ``eco/*.patch``. ``make release11-synth``
synthesizes the patched RTL, and ``make release11-layout`` patches the routed
release 1.0 database (``scripts/functional_patch.py`` works out the patch,
``flow/functional_patch.tcl`` applies it as an ECO round) and runs the ECO stage.
``make release11-signoff`` runs the whole sign-off with
``signoff/ranging_modem_eco.toml``, the project's checks on the release 1.1 layout
and the mutant proofs on the patched copy. ``make release11-views`` and ``make
release11-handoff`` write, read back and collect the release 1.1 views in
``build/release-1.1/handoff``. ``make release11-bench``, ``release11-model``,
``release11-equiv`` and ``release11-patch-paths`` run the patched bench, the patched
model's tests, equivalence with the patched RTL and the worst paths through the
patch.

Release 1.2 is built under ``build/release-1.2`` from the release 1.1 layout.
``make release12-layout`` works out the islands (``scripts/spare_islands.py``), adds
them in an ECO round (``flow/spare_islands.tcl``) and runs the ECO stage. ``make
release12-signoff`` runs the whole sign-off with
``signoff/ranging_modem_spares.toml``, the project's checks on the release 1.2 layout
(scan shift without the unused spares, chain lengths against release 1.1, the
spare-cell map read-back and the spare coverage report) and the mutant proofs. ``make
release12-views`` and ``make release12-handoff`` write, read back and collect the
views with the spare-cell map in ``build/release-1.2/handoff``. ``make
release12-paths`` compares the worst paths of the release 1.1 and 1.2 sign-off runs.
``make release11-check`` and ``make release12-check`` compare the DEF and GDS of
those releases with ``runs/release-1.1.sha256`` and ``runs/release-1.2.sha256``.

Release 1.3 and release 2.0 are built by the targets below, and release 1.0's own targets
are listed with them.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make signoff``
     - Builds the release 1.0 layout to GDS and through the ECO stage (about four
       minutes from a clean checkout), then runs the whole sign-off with
       ``signoff/ranging_modem.toml`` (about 30 minutes) and the project's checks:
       scan shift through all chains, a four-state run after reset, triplet spacing,
       utilization, clock skew and insertion delay, and the mutant proofs
   * - ``make views``, ``make handoff``
     - Write and read back the hand-off views (GDS, LEF, Liberty at three corners,
       netlists, SPEF, SDC per mode, the reference model, the spacing report and the
       scan chain order), and collect them in ``build/handoff`` with a manifest
   * - ``make netlist-bench``
     - Runs the workload on the routed netlist
   * - ``make release13-signoff``
     - Builds release 1.3 under ``build/release-1.3`` from the release 1.2 layout and
       runs the whole sign-off with ``signoff/ranging_modem_metal.toml``, the project's
       checks and the mutant proofs on the patched copy
   * - ``make release13-handoff``
     - Writes, reads back and collects the release 1.3 views in
       ``build/release-1.3/handoff``
   * - ``make release20-signoff``
     - Builds release 2.0 under ``build/release-2.0`` from the patched RTL, from
       synthesis with clock gates to GDS, and runs the whole sign-off with
       ``signoff/ranging_modem_low_power.toml``, the project's checks (the gating
       checks and the clock comparison with release 1.3 among them) and the mutant
       proofs
   * - ``make release20-handoff``
     - Writes, reads back and collects the release 2.0 views in
       ``build/release-2.0/handoff``
   * - ``make release10-check`` to ``make release13-check``, ``make release20-check``
     - Compare the DEF and GDS of each release with ``runs/release-1.0.sha256`` to
       ``runs/release-2.0.sha256``

Release 1.3 applies the patches in ``eco/release-1.3`` on top of those of release
1.1 (``make release13-src``) and synthesizes the result as the reference of the
equivalence checks (``make release13-synth``). ``make release13-patch`` works out the
patch netlist and its spares (``scripts/metal_patch.py``), and ``make
release13-patch-equiv`` proves it equivalent to the patched RTL on the unrouted
release 1.2 database. ``make release13-patch-equiv-bad`` must find a decode that
reads the wrong address bit not equivalent. ``make release13-layout`` runs the
metal-only stage (``flow/metal_fix.tcl``). ``make release13-equiv``,
``release13-metal-paths``, ``release13-counter-slacks``, ``release13-forced-rtl`` and
``release13-forced-netlist`` give the rest of the run record.

Other targets: ``make synth``, ``make place``, ``make final``, ``make eco``, ``make
eco-case``, ``make picture``, ``make equiv``, ``make own-checks``, ``make
own-check-cases``, ``make views-cases``, ``make mutant-proofs``, ``make bench``,
``make model-check``, ``make functional-patch-cases``, ``make layout-digest-cases``,
``make spare-island-cases``, ``make spare-check-cases``, ``make compare-paths-cases``,
``make metal-patch-cases``, ``make metal-diff-cases``, ``make metal-fix-case``, ``make
mask-change-cases``, ``make marked-map-cases``, ``make listed-check-cases``.
