Runs
====

One row for each run that decided something. Timing is at the slow corner with 5%
derates and the specification's uncertainty; before the clock tree it uses ideal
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
