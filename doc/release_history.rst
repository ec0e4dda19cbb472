Release history
===============

The block has had four releases on one floorplan and outline. Release 1.0 was built
from the RTL to GDS, and each later release is a change on the routed database of the
release before it. Releases 1.0, 1.1 and 1.2 still build from the same checkout to
their recorded DEF and GDS. No release is signed off. Each whole run
passes every check of the sign-off command but the mutant catch rate, which stands in
``signoff/pending`` as a fault of the command under each release's configuration.

The targets, and the figures of release 1.3, are in the table of the
`README <../README.rst>`_. Every figure names the run behind it, and the run records
are in ``runs/``.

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
