RTL freeze and the outline
==========================

The RTL is frozen at the state that ``004-second-signoff`` signed: every unit at
full size with two twiddle multipliers, the bench's nine runs passing on the RTL and
on the synthesized and routed netlists, line coverage 99.4% and branch coverage
98.7%. Later RTL changes are fixes, each with its reason in its run record.

The last RTL changes before the freeze, and what called for them:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``link_out`` leaves fabric flip-flops (``link_crossing``)
     - Placed timing: the outbound FIFO's core-clock words reached the fabric output
       ports through the read multiplexer, -10.47 ns (run 002)
   * - The code loop has a proportional path (``tracking_channel``, ``track_loop_copy``)
     - Unit simulation: an integrator alone on the code rate swung by half a chip
   * - The reset synchronizer's test bypass is a kit mux cell (``reset_sync``)
     - Sign-off crossings: synthesis let the raw reset reach 848 clear pins in
       functional mode (run 003)

Synthesized area and the outline at 48%
---------------------------------------

From the synthesis of the frozen RTL (``make synth``: 48,992 cells, every register
kept) and ``flow/floorplan.py``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard-cell area at synthesis
     - 716,191 um2
   * - SRAM area (eight macros)
     - 612,430 um2
   * - Core
     - 1,799.04 x 1,542.24 um, 2,774,551 um2 (aspect 1.17)
   * - Die
     - 1,839.36 x 1,587.60 um, 2,920,168 um2
   * - Utilization of the core at synthesis
     - 47.9%
   * - Channels (height)
     - X1 120.0 um, X2 593.7 um, X3 353.4 um; west zone 405.6 um wide

The outline is larger than the plan's 1,800 by 1,460 um because synthesis gave 1.5
times the estimated cells. After scan, the clock tree, repair and fill the routed
utilization is 54.3%.
