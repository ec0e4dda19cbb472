Tracking figures: the tag's code phase measured at the ports
============================================================

The specification (Loops) gives the range of the latched code phase from the seventh
code period after the alignment, and the interface note (Outbound packets) gives the
delay from a port sample to its code phase and the cycles in which the channel stops
and tracking valid falls at a burst end. These figures were taken on release 3.0's
RTL with a bench that was not part of the repository. ``make tracking-figures`` now
makes them from the checkout, and the rerun gives the documents' figures exactly.

How they are measured
---------------------

``tb/tracking_figures_tb.sv`` plays a file of port events (samples, strobes, a run
stop and a core reset) into the modem and records the tags and search results on
``link_out``. It reads nothing inside the design. ``scripts/tracking_stream.py``
writes each burst's events: a Gold code at 20.46 Msps and a quarter of full scale,
with one of eight start states, a random lag and sample timing, and the chip-0 sample
a random 0 to 0.5 chip into its chip. The seed of each burst is its number, so every
run draws the same bursts. ``LOOP`` is ``0x1637`` (``code_shift`` 6) and there is no
Doppler. Strobes fall every 997 cycles, so their latch cycles walk across the sample
and code phases.
``scripts/tracking_figures.py`` reduces the records:

- A tag's error is its code phase less the signal's code phase in the latch cycle.
- Up to the first dump the code step is exactly ``CODE_STEP``, so every tag in the
  first code period is a whole number of steps from the cycle in which its phase was
  zero. That cycle, against the chip-0 sample of the detected lag, gives the delay.
- Two 10,240-sample bursts end with strobes two cycles apart around the last sample,
  one burst on even and one on odd cycles. The stop cycle follows from the steps
  between the last moving tag and the first held one. Tracking valid falls in the one
  cycle that both bursts allow. Strobes every 2,500 cycles then cover the next slot's
  guard and search, and a core reset is followed by one more strobe.

The reduction stops with a message on a record line that it cannot read, a missing
burst, a burst without tags, a tag count that differs from the strobes, and a phase
that breaks one of the rules above. ``make tracking-figures-cases`` shows the first
three on the inputs in ``tests/cases/tracking_figures``.

Figures
-------

``make tracking-figures`` at commit 1eeb3d4 ran 145 simulations (48, 24, 48 and 24
bursts and the burst end run), two at a time with one simulation thread each, in 2
minutes 29 seconds:

.. code-block:: text

   chips                    noise bursts   tags  lowest highest lag off
   --------------------------------------------------------------------
   rectangular                  0     48   9454  -0.415  +0.044       2
   smoothed over 0.5 chip       0     24   4729  -0.350  +0.130       1
   smoothed over 0.5 chip      16     48   9454  -0.350  +0.173       4
   smoothed over 0.5 chip      32     24   4729  -0.347  +0.135       2

   Burst end, last sample given in cycle X (two bursts, strobes on both parities):
     channel stops in cycle X+1, tracking valid low from cycle X+2
     phases held in 16 tags from cycle X+1 through the next guard and search, up to its alignment in cycle X+34290
     phases zero after the core reset (1 tag)

   Code-phase delay from a port sample to its tag: 0 core cycles (1879 tags in the first code period of 145 bursts)
   Phases zero from the power-on reset to the first alignment (1558 tags)

.. list-table::
   :header-rows: 1

   * - Figure
     - In the documents
     - ``make tracking-figures``
   * - Latched code phase from period 7, rectangular chips, no noise, 48 bursts
     - 0.42 chip behind to 0.05 chip ahead
     - -0.415 to +0.044 chip
   * - Delay from a port sample to its code phase
     - 0 core cycles
     - 0 in 1,879 tags
   * - Channel stop, last sample in cycle ``X``
     - cycle ``X+1``, held until the next alignment
     - ``X+1``, held in 16 tags up to the alignment
   * - Tracking valid low
     - from cycle ``X+2``
     - ``X+2``
   * - Phases after a core reset
     - zero until the first alignment
     - zero

The lowest rectangular figure comes from burst 46, whose chip-0 sample lay 0.44 chip
into its chip, as the specification explains. In the nine "lag off" bursts the
chip-0 sample lay within 0.09 chip of the chip's start, and the search took the next
sample, so the channel started about half a chip behind. Their tags are in the ranges.

What was not run
----------------

- Only release 3.0's RTL, in four-state simulation. No netlist and no other release.
- One amplitude, one ``LOOP`` setting and no Doppler, so the carrier phase stays at
  zero and the carrier figures are not measured.
- The burst end rule rests on one run of two bursts with the same signal.
- ``make tracking-figures`` is not in CI. ``make tracking-figures-cases`` takes under a
  second and was run by hand.
