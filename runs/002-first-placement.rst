First placement of the full design
==================================

Synthesis with two multipliers (48,844 cells, 714,034 um2 of cells and 612,430 um2
of SRAM), then the floorplan from ``flow/floorplan.py`` and global and detailed
placement (``make place``). The outline came out at a core of 1,799.04 by
1,538.46 um (aspect 1.17, 47.9% at synthesis) in a die of 1,839.36 by 1,583.82 um,
with channels X1 120 um, X2 591 um and X3 352 um. After scan replacement and repair
the placed utilization is 52.9%.

Timing-driven global placement was off in the first attempt, and the worst paths
were then:

.. code-block:: text

   sample_valid -> u_loader.phase_step[*]                -1.34 ns  (41 endpoints)
   sample_valid -> u_sequencer.u_state_tmr_*             -1.14 ns  (22 endpoints)
   u_sequencer.product_q -> u_track.u_loop_tmr_*         -1.03 ns  (230 endpoints)
   u_sequencer.u_config_tmr_b -> u_sequencer.product_q   -0.87 ns  (18 endpoints)

With timing-driven placement the core clock came to within the 5% aim:

.. code-block:: text

   clk_core: worst -0.146 ns, 17 failing endpoints, their sum -1.12 ns
     u_sequencer -> u_link          -0.146 ns    16 endpoints (X3 to the east edge)
     sample_valid -> u_loader       -0.014 ns     1 endpoint
   clk_fabric: worst -10.465 ns, 33 failing endpoints
     u_link.u_outbound.storage[*] -> link_out_data[*], link_out_first

The fabric misses are structural: the outbound FIFO's words are read combinationally
onto the ``link_out`` ports, a core-clock register driving a fabric-clock output with
a 9.0 ns budget, which no bound can meet. The read data must leave fabric flops;
that is an RTL change in ``link_crossing``. The core-clock paths above are also
shortened in the RTL rather than left to placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Untimed placement
     - Timing-driven placement
   * - WNS clk_core (ns)
     - -1.338
     - -0.146
   * - Failing endpoints clk_core
     - 364
     - 17

Not run here: clock tree, routing, hold, scan stitching.
