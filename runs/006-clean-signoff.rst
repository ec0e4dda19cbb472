Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder:
synthesis, the layout to GDS, the whole sign-off in both modes and the project's own
checks, in 39.6 minutes on the 15-core machine while CI ran beside it. It recorded
the main figures in ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock design size structure antenna placement equiv grid bench parasitics
         electrical slack corners crossings routing coverage clocks constrained
         exceptions sdc gatesim macros power ir rtl lvs drc           (27 checks)
   OPEN  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught
   OPEN  goals        fail bench_max_search_cycles: 9349 (at most 7200)
   FAIL  record       fail pending/run: nothing fails under the pending row
                      ranging_modem:record:run: remove the row
   SIGNOFF FAIL ranging_modem (not signed off): 27 passed; failed: record;
         open: mutants, goals

The only failure was the pending row for the record, which this run wrote. With the
row removed, ``make signoff`` in the working checkout (the layout rebuilt from the
route stage on) then gave:

.. code-block:: text

   PASS  record       16 of 16 items passed
   SIGNOFF OPEN ranging_modem (not signed off): 28 passed; open: mutants, goals The port check that
failed in run 004 passes (``electrical``), and so do the parasitics of the port
nets once the added buffers lost the bus brackets from their names.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst over modes and corners
     - +0.189 ns (func, slow corner)
   * - Hold slack, worst
     - +0.034 ns (func, fast corner)
   * - Scan shift, slow setup and fast hold
     - +2.127 ns, +0.082 ns
   * - Clock skew, latency, slew
     - 0.218 ns, 2.333 ns, 60.5 ps
   * - Power at the workload, typical corner
     - 47.9 mW
   * - Static IR drop
     - 0.157%
   * - Cells: synthesized, logic, placed
     - 48,984, 46,728, 58,781
   * - Cell area and utilization
     - 893,924 um2, 54.3%
   * - Wire
     - 3.67 m, no router or DRC violations
   * - Coverage, lines and branches
     - 99.4%, 98.7%
   * - Mutants, all and control
     - 76.7%, 80.0%
   * - Search, workload
     - 9,349 cycles

The project's own checks on the same layout:

.. code-block:: text

   scan_shift: all 8 chains shift
   four_state: link_in_ready, link_out_valid, link_out_first and scan_out known at every edge
   triplet_spacing: every pair of copies at least 10.00 um apart (smallest 11.34 um)
   cells and macros over the core: 54.3% (starting target 48%, +6.3 points)
   clk_core   registers  6208  latency min 2.066  max 2.436  mean 2.333 ns  spread 0.370 ns
   clk_core   SRAMs         8  latency min 2.066  max 2.250  mean 2.163 ns
   clk_fabric registers   333  latency min 0.559  max 0.571  mean 0.565 ns  spread 0.012 ns

The clock report's worst "setup skew" pair (1.356 ns) is a register into the
transform clock gate's clock pin, a gating check, not a pair of registers. DRC ran
without the kit's extra rules, which take over an hour on one core at this size; the
stricter antenna deck of the kit notes was not run.
