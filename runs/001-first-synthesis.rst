First synthesis and the multiplier count
========================================

Synthesis of the full RTL at the slow corner, every register kept, the
triplication copies kept as instances, flat otherwise (``make synth``). The
first complete RTL was synthesized once with each multiplier count.

.. list-table::
   :header-rows: 1

   * - ``TWIDDLE_MULTIPLIERS``
     - Cells
     - Registers
     - Area (um2, SRAM included)
     - Buffers and ties
   * - 3
     - 50,902
     - 6,483
     - 1,346,805
     - 4,636
   * - 2
     - 48,730
     - 6,499
     - 1,324,675
     - not counted

Both counts are well above the 32,000-cell estimate and within the limit's
ceiling. Two multipliers come nearer the estimate, so the build is set to two.
The search then takes 9,366 cycles by the model's schedule count, within the
11,000 that the requirement gives for two multipliers but above the locked goal
of 7,200, which is the three-multiplier bound. The goal is listed as pending
with that reason.

Where the cells are, with three multipliers: the transform engine about 18,700
(the three complex multipliers 7,300 of them), the tracking channel about 10,500
(the three loop-state copies 5,300), the peak search 2,400, the loader 3,200, the
tagger 2,100, and the sequencer with its triplicated state, configuration and
parser about 9,000. Inverters are 11,500 of the cells.

Not done in this run: no timing repair, no scan. The worst slack of synthesis's own
estimate was -2.37 ns, from the sample port into the loader's NCO.
