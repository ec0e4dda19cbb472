Integration notes
=================

The modem is delivered as one hard block, ``ranging_modem``, with its GDS, LEF, Liberty
for the slow, typical and fast corners, the final netlist, SPEF and the constraints of
both modes. These notes say what the chip needs to give it and what it gives back.

Placement and pins
------------------

- Sample pins, ``epoch_strobe``, ``clk_core`` and ``rst_core_n`` are on the west edge,
  beside the timing unit.
- Packet links, ``clk_fabric`` and ``rst_fabric_n`` are on the east edge, towards the
  payload processor.
- ``frame_in`` is on the north edge and ``frame_out`` on the south edge, both in a
  corridor along the east side, so the transmit frame bus passes straight through.
- Scan and test pins are on the south edge.
- Signals use Metal1 to Metal5. The block's supply pins are its TopMetal1 straps. TopMetal2
  is left free for the chip, which joins the block's straps from there.

Clocks and timing budgets
-------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Budget outside the block
   * - ``clk_core``
     - 7.52 ns
     - Samples and strobe arrive 3.0 ns, ``frame_in`` 3.8 ns after the clock; ``frame_out`` is needed 3.4 ns before the next edge
   * - ``clk_fabric``
     - 20 ns
     - Link ports 9.0 ns each way
   * - Scan shift
     - 40 ns on both clock ports
     - Scan ports 40% of the period

Port budgets count from the mean arrival of the clock at the block's registers, so
the chip's clock tree must deliver each clock to the port with the latency that the
block's Liberty gives. The two functional clocks are asynchronous; the block
synchronizes everything between them.

Resets
------

Both resets are active low and may be asserted at any time, each without the other.
They are released inside the block through synchronizers, so the chip needs no reset
sequencing. The chip must keep both clocks running during a reset. A core reset alone
leaves the frame bus running, which the transmit path relies on. After a core reset the
payload processor must reload the schedule and the link table, because their valid
bits are cleared.

Test
----

``test_mode`` and ``scan_en`` are static in functional operation and must be tied low
there. In test mode the SRAMs are disabled and the reset pins act directly. Chains 0
to 6 are clocked by ``clk_core`` and chain 7 by ``clk_fabric``, so chain 7 is shorter.

Power
-----

One supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The specification allows a
static drop of 3% per rail. The block's own drop, fed from its TopMetal1 straps, is
reported at sign-off; the chip's grid adds its drop on top, so the two shares must be
agreed between the levels.
