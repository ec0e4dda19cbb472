First full pass to GDS and sign-off
===================================

The whole layout ran for the first time, from the synthesized netlist to a merged
GDS (``make final``), and then through the sign-off command in both modes
(``make signoff``). The netlist was the synthesis of the RTL with registered
``link_out`` ports (49,060 cells). Every stage ran in about three minutes on 8
threads: clock tree 39 s, global route with repair 23 s, detailed route 10 s.

Scan is stitched by location twice, once after the first global placement so that
the pin placer puts the scan ports beside their chains, and again after the final
global placement, which halved the chain wire from 250 mm to 135 mm. Chain 7 holds
the 333 fabric-clock flip-flops and chains 0 to 6 hold 885 or 886 core-clock
flip-flops each. Each synchronizer's first stage is followed by its own second
stage, so no chain ends on one. Each ``scan_out`` is the AND of its chain's last
flip-flop with ``scan_en``, behind a buffer, so it is low in functional mode. The
placed netlist, chains included, is proved equal to the RTL with ``scan_en`` held
at 0 and the scan outputs taken off both sides (``make equiv``, 18 s).

The tree builder clocked the SRAMs up to 0.56 ns ahead of the registers' mean
arrival. Buffers at each SRAM clock pin bring them within 0.25 ns, and the register
mean is then the reference for the port budgets:

.. code-block:: text

   clk_core   registers 6208: arrival 2.162 to 2.513 ns, mean 2.390
     port registers 1371: 0 over 0.3 ns from this clock's mean, worst +0.123
     u_tbank1.u_sram/A_CLK   2.164 ns (-0.226 from the mean)
     u_tbank3.u_sram/A_CLK   2.403 ns (+0.013 from the mean)

The first sign-off, on the earlier synthesis (48,836 cells), found 392 violations of
the well rule NW.b1 along the top of the two R0 transform banks. The SRAMs' array
wells end 3.8 um inside the macro edge, and the fill cells' wells in the row above
came within 1.8 um of them. A placement
ring of 5 um on every macro edge without a pin keep-out cleared them. The same run
found the scan outputs driven straight from logic: timing-driven placement removes
buffers and does not buffer an output that is constant in functional mode, so the
buffer is put in again after the final global placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - Final pass
   * - DRC violations (NW.b1)
     - 392
     - 0
   * - Ports without a buffer
     - 8 (``scan_out``)
     - 0
   * - Setup slack, func, slow (ns)
     - -12.593 (``link_out``, RTL since changed)
     - +0.336
   * - Hold slack, func, fast (ns)
     - +0.060
     - +0.039

Timing at each stage, slow corner for setup, with 5% derates and the
specification's uncertainty (clocks ideal at placement, propagated after):

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core setup (ns)
     - clk_core hold, fast (ns)
     - clk_fabric setup (ns)
     - Overflow (tracks over the derated capacity)
   * - Placement
     - +0.045
     - not timed
     - +7.41
     - not routed
   * - Clock tree and repair
     - +0.358
     - +0.100
     - +7.55
     - not routed
   * - Global route and repair
     - +0.320
     - +0.101
     - +7.55
     - 392 on 219 gcell edges
   * - Sign-off, extracted
     - +0.336
     - +0.039
     - +7.73
     - 0 router violations

Global route stays over the derated capacity, though every edge has free tracks,
and detailed routing finished clean. The overflow lies in the east corridor beside
``u_tbank1``, where the 137 frame wires from stage one to stage two and the east
ends of X2 meet in 80 um. Lowering the Metal2 adjustment from 0.65 to 0.5 left
179 tracks over, and a tighter region adjustment made it worse, so the corridor
itself is short of vertical tracks. Stage one and stage two of the frame pipeline
are now held within 300 um of their pins by placement regions.

The sign-off of the final pass (``make signoff``, 25 minutes) passed 21 checks,
among them slack in both modes at all three corners, clocks, electrical, routing,
antenna, DRC (the extra rules left out), LVS, equivalence and the RTL comparison.
The floorplan and triplication cone checks pass.

.. code-block:: text

   FAIL  crossings    4 of 5 items passed, 290 s
   FAIL  bench        10 of 11 items passed, 476 s
   FAIL  gatesim      12 of 14 items passed, 706 s
   ERROR coverage, mutants, power, ir, goals (the workload run fails)
   ERROR record       0 of 1 items passed, 0 s
   PASS  slack        36 of 36 items passed, 586 s
   PASS  drc          3 of 3 items passed, 1327 s
   SIGNOFF FAIL ranging_modem (not signed off): 21 passed; failed: bench, coverage,
   mutants, gatesim, crossings, power, ir, goals, record

The misses are not in the layout. The workload run fails on the RTL as on both
netlists (slot 0 gives 11 of 39 tracking tags that agree with the reference), and
power, drop, coverage, mutants and the search-cycle goal wait on it. The reset
crossing fails because synthesis maps the synchronizers' test bypass
(``test_mode ? rst_n : stage2``) to logic with the term ``stage2 & rst_core_n``,
so the raw reset still reaches the clear pins of 848 registers in functional mode.
The bypass needs a kept multiplexer cell inside ``reset_sync``. Each miss has its
row in ``signoff/pending``.

Not run here: the scan shift simulation, the four-state simulation after reset, the
triplet spacing report, the strict antenna deck, and DRC with the kit's extra rules.
