Release 1.0
===========

The release layout is built from a clean checkout of commit 41cc194, with build/
empty. Commits after it change documents, the recorded figures and the make rules
of the hand-off views only, not the layout's inputs. The routed DEF equals that of
the working build byte for byte.

Sign-off from a clean checkout
------------------------------

``make signoff SIGNOFF_ARGS=--record`` took 31 minutes, synthesis and layout
included, and exited 0:

.. code-block:: text

   PASS  lock design size structure antenna crossings grid placement bench equiv
         parasitics electrical slack corners coverage routing constrained
         exceptions clocks sdc macros gatesim power ir rtl lvs drc goals
                                                                  (28 checks)
   OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught
                      (0 others proved equivalent) [open: tool: ...]
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ranging_modem (not signed off): 28 passed; open: mutants

The project's checks passed: scan shift through the eight chains, the
four-state run after reset, the triplet spacing report (11.34 um), utilization,
the clock report, the floorplan and cone checks, and the eight mutant proofs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst over modes and corners
     - +0.360 ns (func, slow corner)
   * - Hold slack, worst
     - +0.095 ns (func, fast corner)
   * - Scan shift, slow setup and fast hold
     - +2.158 ns, +0.114 ns
   * - Clock latency, skew and slew at the registers
     - 1.492 ns, 0.114 ns, 62.0 ps
   * - Power at the workload, typical corner
     - 46.0 mW
   * - Static IR drop
     - 0.070% (0.83 mV)
   * - Cells: synthesized, placed
     - 48,984, 58,748
   * - Cell area and utilization
     - 895,633 um2, 54.4%
   * - Wire
     - 3.77 m, no router or DRC violations
   * - Coverage, lines and branches
     - 99.4%, 98.8%
   * - Mutants, all and control
     - 80.0%, 95.0%
   * - Search, workload
     - 9,349 cycles

Release bars
------------

``signoff run signoff/ranging_modem.toml --release --out build/signoff-release`` in
the same checkout, with the new figures recorded, took 29 minutes and failed on the
one listed item, as the release bar leaves nothing open:

.. code-block:: text

   PASS  lock design size structure antenna equiv crossings placement grid
         parasitics electrical slack routing corners bench exceptions clocks
         constrained sdc coverage macros gatesim power ir rtl lvs drc goals record
                                                                  (29 checks)
   FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught
                      (0 others proved equivalent)
   PASS  drc          note: the kit's extra rules were not run: this is a release
                      of over 10,000 cells; note: density was not checked
   SIGNOFF FAIL ranging_modem (not signed off): 29 passed; failed: mutants

The failing item is the pending row ``ranging_modem:mutants:all``, a fault of the
command. Its proofs that a mutant changes no output stop at a fixed 20-second CPU
limit on this design, and the six masked survivors therefore cannot be replaced. ``make
mutant-proofs`` proves all six masked on their smallest units, and passed in both
runs above. The release is therefore not signed off.

Hand-off views
--------------

``make views handoff netlist-bench RUN_NAME=runs/008-release`` in the same checkout,
after the release commit's figures were recorded (commit 3f83239), took 8 minutes
and exited 0. Every view was read back by the tool that uses it:

.. code-block:: text

   lef: PASS, every one of 384 ports has a pin
   lef: Metal1 ... TopMetal1 blocked over the whole block; TopMetal2 left free for the chip
   lef: VDD (POWER): 28 shapes on TopMetal1; VSS (GROUND): 28 shapes on TopMetal1
   liberty: PASS, every file has the 384 ports and the clock pins clk_core clk_fabric
   timing: slow: PASS   timing: typ: PASS   timing: fast: PASS   (tolerance 0.01 ns)
   views-equiv: build/views/ranging_modem.v is equivalent to the RTL
   read_back: build/views/ranging_modem_{slow,typ,fast}.spef: every driver annotated,
              no unmatched name
   read_back: build/views/ranging_modem_func.sdc: no unmatched object, 30834 endpoint
              slacks equal to those of constraints/func.sdc
   read_back: build/views/ranging_modem_shift.sdc: no unmatched object, 26442 endpoint
              slacks equal to those of constraints/shift.sdc
   check_gds: ranging_modem.gds has top cell ranging_modem and every cell of the netlist
   run_case: cases/strong: the model gives the case's result (2048 points)
   FIGURE search_cycles 9349
   BENCH PASS

The abstract's port paths agree with the routed block's timing within 0.5 ps at
each corner; the unclocked reset bounds cannot be held in a model and are compared
as recovery arcs instead. The workload on the routed netlist gives the same search
cycle count as the RTL, within the bound of 11,000. ``build/handoff`` holds the GDS,
LEF, three Liberty models, both netlists, three SPEF files, both SDC files, the
reference model with its cases, the spacing report and the
scan chain order, 74 files in ``MANIFEST.txt`` with size, checksum, commit 3f83239
and run. The three SPEF files are equal, because the kit's extraction rules have a
single model; the corners differ in their cells.

A first build of the views, on the closure layout, stopped at the SPEF read-back:
one buffer drove no load and its net had no parasitics. That led to the fix in the
scan stitch described in ``runs/007-closure``.

DRC with the kit's extra rules
------------------------------

The release bar leaves the kit's extra rules out for a block of this size, so they
were run once as a record: ``signoff run --only drc`` on the release GDS (the same
layout, checked by the DEF's checksum) with a copy of the configuration that sets
``[decks] extra_rules = true``. It took 60 minutes and found no violation; each of the
six parts of the extra deck reported "Number of DRC errors for maximum rule set: 0".

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3592 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
               RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
         note: density was not checked

Metal density was checked by neither run, and the kit's stricter antenna deck was not
run.

CI
--

``.ci/run`` in a fresh clone of commit 9d70062, with an empty home folder, passed in
19 minutes while the release runs shared the machine (16 minutes alone, on an earlier
commit). The commits after 9d70062 change documents and records only.
