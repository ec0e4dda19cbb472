Second sign-off: the bench passes, one port without a buffer
============================================================

The whole sign-off (``make signoff``) on the RTL with the reset synchronizer's
test bypass as a kit mux cell, the bench's tracking reference brought to the
specification's code loop and three-step update, and every cell of a copy's cone
held in its copy's region. Synthesis gave 48,992 cells (1,328,381 um2 with the
SRAMs); the layout ran from the netlist to GDS in about three minutes.

Verdict: SIGNOFF FAIL, with 26 checks passed. The one failure:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: sample_valid
   OPEN  mutants      23 of 30 caught (0 others proved equivalent)
   OPEN  goals        bench_max_search_cycles: 9349 (at most 7200)
   OPEN  record       no runs/signoff.csv

The routed net ``sample_valid`` drove a repair buffer and a gate inside
``u_sequencer.u_state_tmr_a`` directly: the setup repair at global route had
restructured the port's fan-out and dropped the buffer that the flow puts behind
every input. A hook after that repair now puts one buffer in front of the loads
of any data input that meets anything else (``flow/port_buffers.tcl``). In a trial
layout it added 38 buffers (``frame_in``, ``sample_data`` and ``sample_valid``)
and left clk_core at +0.263 ns setup and +0.046 ns hold at the fast corner.

The crossings check, which failed in the first pass on the reset bypass, passed
(5 of 5), and so did the bench (9 runs on the RTL) and gatesim (18 runs on the
synthesized and routed netlists).

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (run 003)
     - This run
   * - Checks passed
     - 21
     - 26
   * - Setup slack, func, slow (ns)
     - +0.336
     - +0.109
   * - Hold slack, func, fast (ns)
     - +0.039
     - +0.037
   * - Power, workload (mW)
     - not measured
     - 47.8
   * - Static IR drop
     - not measured
     - 0.157% (1.9 mV)
   * - Coverage, lines and branches
     - not measured
     - 99.4%, 98.7%
   * - Mutants caught
     - not drawn
     - 23 of 30; control 80%
   * - Utilization
     - 54.3%
     - 54.3%

The mutants' equivalence proofs did not run in this draw ("0 others proved
equivalent"): of the seven survivors, five sit in one triplicated copy or its reset
synchronizer and are outvoted, one moves a read reply one cycle earlier, and one
changes no output. The IR figure is fed from the block's TopMetal1 straps, which are
its supply pins; the chip's own grid is not included.
