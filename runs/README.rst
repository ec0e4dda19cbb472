Runs
====

One row for each run that decided something. ``signoff.csv`` holds the main
figures of the last recorded sign-off. ``make signoff SIGNOFF_ARGS=--record`` writes
it, and the sign-off command holds later runs to it. Timing is at the slow corner with 5%
derates and the specification's uncertainty. Before the clock tree it uses ideal
clocks. Each record beside this table gives the reports, the diagnosis and what
followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS clk_core (ns)
     - TNS clk_core (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 001-first-synthesis
     - synthesis
     - -2.37 (estimate)
     - -307
     - not run
     - not run
     - not run
     - 1,346,805 (three multipliers); 1,324,675 (two)
   * - 002-first-placement
     - detailed placement
     - -0.146
     - -1.12
     - not run
     - 0 (global route trial)
     - not run
     - 1,326,218 synthesized; 52.9% utilization placed
   * - 003-first-full-pass (first sign-off, 48,836 cells)
     - sign-off
     - -12.593 (``link_out``, RTL since changed)
     - -414.1
     - +0.060 (fast)
     - all edges with free tracks
     - 392 (NW.b1)
     - 896,707 cells; 54.5%
   * - 003-first-full-pass (final pass, 49,060 cells)
     - GDS and sign-off
     - +0.336
     - 0
     - +0.039 (fast), +0.196 (slow)
     - 392 tracks on 219 edges over the derated capacity at global route; 0 router violations
     - 0 (extra rules off)
     - 894,336 cells; 54.3%
   * - 004-second-signoff (48,992 cells)
     - GDS and sign-off, 26 checks passed
     - +0.109
     - 0
     - +0.037 (fast)
     - 0 router violations
     - 0 (extra rules off)
     - 893,400 cells; 54.3%
   * - 005-rtl-freeze
     - synthesis and floorplan of the frozen RTL
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 716,191 cells + 612,430 SRAM at synthesis; core 2,774,551
   * - 006-clean-signoff (48,984 cells)
     - GDS and sign-off from a clean checkout, 27 checks passed
     - +0.189
     - 0
     - +0.034 (fast)
     - 0 router violations
     - 0 (extra rules off)
     - 893,924 cells; 54.3%
   * - 007-closure (48,984 cells)
     - GDS and sign-off from a clean checkout, 28 checks passed
     - +0.325
     - 0
     - +0.036 (fast)
     - none before detailed routing; 0 router violations
     - 0 (extra rules off)
     - 895,535 cells; 54.3%
   * - 008-release (48,984 cells)
     - GDS and sign-off from a clean checkout, 28 checks passed, SIGNOFF OPEN
     - +0.360
     - 0
     - +0.095 (fast)
     - none before detailed routing; 0 router violations
     - 0; 0 with the extra rules (a record, 60 minutes)
     - 895,633 cells; 54.4%
   * - 009-release-1.1 (49,162 cells)
     - Functional ECO on the 008 database (62 cells added, 16 removed, none moved); GDS and sign-off from a clean checkout, SIGNOFF OPEN
     - +0.362
     - 0
     - +0.098 (fast)
     - incremental; 0 router violations
     - 0
     - 896,388 cells; 54.4%
   * - 010-release-1.2 (49,162 cells, 6,084 spares)
     - Spare-cell islands on the 009 database (6,084 cells added, none moved or removed); GDS and sign-off from a clean checkout, SIGNOFF OPEN
     - +0.352
     - 0
     - +0.099 (fast)
     - incremental; 0 router violations
     - 0
     - 987,765 cells; 57.7%
   * - 011-release-1.3 (49,111 cells at synthesis, 107 spares used)
     - Metal-only fix on the 010 database, the clear through the error counters' scan inputs (no cell added, removed, moved or resized; Metal1 to Metal4 and Via1 to Via3 changed); GDS and sign-off from a clean checkout, SIGNOFF OPEN
     - +0.351
     - 0
     - +0.099 (fast)
     - incremental; 0 router violations
     - 0
     - 987,765 cells; 57.7%
   * - 012-release-2.0 (48,059 cells at synthesis, 287 clock gates, 5,868 spares)
     - New implementation with register clock gates on the release 1.3 outline and pins; GDS and sign-off in the working build on the layout of commit 555f473 (recorded in 546088e), 29 checks passed, SIGNOFF OPEN, 35.869 mW at the workload; three earlier runs in the record
     - +0.279
     - 0
     - +0.081 (fast)
     - 0 router violations
     - 0 (extra rules off)
     - 988,868 cells; 57.7% (51.2% at the start)
   * - 013-release-3.0 (47,130 cells at synthesis, 474 clock gates, 5,868 spares)
     - Release 2.0's function at 6.667 ns on its outline and pins; re-time of release 2.0 (207 endpoints, -0.577 ns), five trial layouts and the final one; GDS and sign-off in the working build on the layout of commit 3fac10f (recorded in 526f484), and from a clean checkout of 154820d with the same digests and figures, SIGNOFF OPEN, 29 passed, the mutant item on a ``tool:`` row, 31.891 mW at the workload
     - +0.083
     - 0
     - +0.070 (fast)
     - 0 router violations
     - 0 (extra rules off)
     - 989,891 cells; 57.8% (51.0% at the start)
   * - 014-release-3.1 (47,133 cells at synthesis, 476 clock gates, 5,868 spares)
     - Release 3.0 with each domain taking the other's reset through a synchronizer on its own clock; new layout with release 3.0's settings on its outline and pins; GDS and sign-off in the working build, and from a clean checkout of 203bd75 with the same digests and figures, SIGNOFF OPEN, 30 passed, the mutant item on a ``tool:`` row, 31.945 mW at the workload
     - +0.226
     - 0
     - +0.060 (fast)
     - 0 router violations
     - 0 (extra rules off)
     - 988,814 cells; 57.7%
   * - 015-tracking-figures (release 3.0 RTL, 145 bursts; sweep of 924,850 alignments)
     - RTL simulation at the ports: the tag's code-phase range from period 7 (-0.415 to +0.044 chip, rectangular chips), a delay of 0 core cycles, the stop in ``X+1`` and tracking valid low from ``X+2``; then a sweep over every code state, timing class and aligning position (-0.4239 to +0.0544 chip in periods 7 to 9 for lags up to 800, seven bench runs equal tag for tag), and the search taking the wrong chip from 850 samples of lag
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 016-release-3.2 (47,044 cells at synthesis, 444 clock gates, 5,868 spares)
     - Release 3.1 with the link's core halves waiting for the fabric half to see a core reset; new layout with release 3.1's settings on its outline and pins and the leaf balance in the ECO stage (a first balance on the flow's parasitics gave 205 ps and failed the clock slew); GDS and sign-off in the working build, and from a clean checkout of 0d64140 with the same digests and figures, SIGNOFF OPEN, 30 passed, the mutant item on a ``tool:`` row, clock skew 145 ps (release 3.1: 245 ps), 33.444 mW at the workload
     - +0.309
     - 0
     - +0.037 (fast)
     - 0 router violations
     - 0 (extra rules off)
     - 984,317 cells; 57.5%
