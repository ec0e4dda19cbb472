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

Sweep over every lag and aligning position
------------------------------------------

Random bursts leave the ahead side of the range open. Other random bursts of 30 x
1,024 samples reached 0.084 chip ahead, and in one of them the error grew steadily
after the seventh period. ``make tracking-sweep`` gives the range over every lag and
aligning position for the same input: ``LOOP`` 0x1637 (``carrier_shift`` 7,
``integrator_shift`` 3, ``code_shift`` 6, ``lock_threshold`` 1), rectangular chips at
20.46 Msps, a quarter of full scale, carrier phase zero, no noise, no Doppler and a
link record whose ``doppler``, ``doppler_rate`` and word 3 are zero.

What the trajectory depends on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The channel takes the samples from the aligning one on, and its loop starts from
  zero. Every sample is +32 or -32, so the mixer gives +-508, the carrier loop sees no
  error, and the code step follows from the early and late chip agreements alone.
  ``carrier_shift``, ``integrator_shift`` and ``lock_threshold`` change nothing, and
  the range holds for this input at carrier phase zero only. At another carrier phase
  the mixed samples have a quadrature part, the carrier loop turns the carrier NCO,
  the early and late sums follow the residual phase, and the carrier step adds to the
  code step; the code phase then takes another path, which depends on the carrier
  loop's fields. The sweep does not model that and was not run at other carrier phases
  or with a carrier integrator or code correction carried over in the record's word 3.
- 2,046 samples take exactly 13,300 cycles, so the cycles of the later samples depend
  only on the sub-cycle phase of the aligning one, in 1,023 timing classes.
- The code phase of a later sample is the aligning sample's position in chip 0 plus
  ``RHO`` times its cycle count. The trajectory is a function of the code state, the
  aligning position and the timing class.
- The lag enters only through the timing class, the sample that the search takes and
  how long the channel tracks before the burst ends. Strobes only sample the
  trajectory. Between loop updates the error is linear, so its extremes lie on the
  cycles where the step changes or on the period edges.

The loop has no restoring force over half a chip. While every sample stays on its
side of the early and late chip edges, the early and late sums are equal, the
proportional term is zero and the integrator holds. The error then drifts at the rate
that the integrator had, until the samples reach the other edge. An aligning sample
0.42 chip into its chip, with the rest of its chip half above it, leaves the channel
0.42 chip behind for good.

How it was swept
~~~~~~~~~~~~~~~~

``scripts/tracking_sweep.py`` runs the channel cycle by cycle for batches of
alignments, with the model's Gold code, mixer rounding and loop update (checked
against ``loop_update``) and the correlator and NCO timing of the specification
(Correlators, Loops). It works through these steps:

- A search map runs the model's search on 90,048 capture windows (lags -1,000 to
  1,000 in steps of 10, the eight code states of the figures, the chip-0 sample 0 to
  0.06 and 0.44 to 0.4999 chip into its chip, four timing classes) to find the
  sample that the channel aligns on.
- The main sweep takes 531,960 alignments over ten code periods: the eight code
  states, all 1,023 timing classes, and the aligning sample 0 to 0.49 chip into chip 0
  in steps of 0.01. The alignments on the next or previous sample are taken as the
  samples whose chip half has a mean position up to 0.035 chip outside 0 to 0.5 chip,
  which covers all that the map found for lags up to 800.
- The worst points are refined, first over all classes in steps of 0.002 chip, then in
  steps of 0.0005 and 0.0001 chip.
- Every code state (0 to 0x3FF) is run near the two worst points, refined the same way.
- Longer bursts take every 16th timing class over 126 code periods, the longest that a
  burst of 255 x 1,024 samples can track.
- The bench runs the worst alignments on the release 3.0 RTL, with strobes every 257
  cycles and on the worst cycles, and every tag from the alignment to the last sample
  is compared with the channel.

Figures
~~~~~~~

``make tracking-sweep`` at the working tree after commit c5e1df1 simulated 924,850
alignments (13.1 million code periods) on four processes in 322 s, and then ran seven
bench runs two at a time, 5 minutes 36 seconds in all.
Run again at the working tree after commit 9f0d45d, whose script differed only in its
docstring and report header, it gave the same figures and alignments, the sweep in
262 s, and the bench runs again equalled the channel.

.. list-table:: Worst error from the seventh to the ninth code period after the alignment
   :header-rows: 1

   * - Code states
     - Behind
     - Ahead
   * - The eight of the figure runs
     - -0.4238 (0x0F3, aligning sample 0.4238 chip into chip 0, class 1015)
     - +0.0502 (0x3FF, 0.0764 chip, class 3)
   * - All 1,024
     - -0.4239 (0x0CA, 0.4239 chip, class 1022)
     - +0.0544 (0x27E, 0.0767 chip, class 2)

Rounded outward, the latched code phase lies between 0.43 chip behind and 0.06 chip
ahead from the seventh to the ninth code period after the alignment. A burst of 20 x
1,024 samples (1 ms) tracks for at most about 8.3 code periods, because the search
ends about 1,440 samples after the window (specification, Search cycle budget), so
the range covers every tag of bursts up to 21 x 1,024 samples. The refinement settled
as follows (eight code states):

.. list-table::
   :header-rows: 1

   * - Grid
     - Behind
     - Ahead
   * - 0.01 chip, all classes
     - -0.4210
     - +0.0470
   * - 0.002 chip, all classes
     - -0.4232
     - +0.0490
   * - 0.0005 chip
     - -0.4235
     - +0.0501
   * - 0.0001 chip
     - -0.4238
     - +0.0502

The worst behind is a channel that never moves. The worst ahead starts 0.077 chip
behind, is pulled forward and overshoots. Later the ahead side grows quickly, first
from alignments on the sample after the chip-0 sample:

.. list-table:: Worst error by code period after the alignment, coarse grid
   :header-rows: 1

   * - Code periods
     - Behind
     - Ahead
   * - 0 to 5
     - -0.573
     - +0.073
   * - 7 to 8
     - -0.421
     - +0.042
   * - 8 to 9
     - -0.421
     - +0.047
   * - 9 to 10
     - -0.420
     - +0.074
   * - 10 to 12
     - -0.420
     - +0.124
   * - 12 to 15
     - -0.420
     - +0.201
   * - 15 to 20
     - -0.420
     - +0.328
   * - 20 to 25
     - -0.420
     - +0.455
   * - 25 to 30
     - -0.420
     - +0.475
   * - 30 to 126
     - -0.420
     - +0.473

From period 10 on the table rests on every 16th timing class. With the aligning sample
0.05 to 0.45 chip into its chip the worst ahead from period 9 on is +0.432 (0x3FF, 0.08
chip, class 8, in periods 80 to 100).

The search map shows where the search stops finding the chip:

.. code-block:: text

      |lag|  searches  next  before  wrong chip  band mean low  band mean high
   ---------------------------------------------------------------------------
      0-399     35392  3642    2698           0        -0.0112         +0.5104
    400-699     26880  3157    2200           0        -0.0289         +0.5204
    700-799      8960  1100     831           0        -0.0312         +0.5296
    800-849      4480   566     489           0        -0.0312         +0.5296
    850-899      4480   572     524          30        -0.0312         +0.5296
    900-949      4480   540     508         138        -0.0312         +0.5296
   950-1000      5376   596     554        1253        -0.0888         +0.5888

From a lag of 850 samples on the search sometimes takes a sample two or three away,
one chip off, although the specification (Slots) allows a predicted range within
1,000 samples of the window. The figure above holds for lags up to 800.

The bench runs matched the channel bit for bit. The runs at lags 300 and 777 of one
alignment gave the same tags relative to their alignment:

.. code-block:: text

            run  rank   code  position  class  lag  burst  tags         tags 7-9  sweep 7-9
   ----------------------------------------------------------------------------------------
         behind     1  0x0F3    0.4238   1015  300     25   538  -0.4238 -0.4238      equal
          ahead     1  0x3FF    0.0764      3  300     25   538  +0.0394 +0.0502      equal
   ahead_lag777     1  0x3FF    0.0764      3  777     25   526  +0.0394 +0.0502      equal
     behind_all     1  0x0CA    0.4239   1022  300     25   538  -0.4239 -0.4239      equal
      ahead_all     1  0x27E    0.0767      2  300     25   538  +0.0432 +0.0544      equal
    long_behind     1  0x0F3    0.4200   1016  300    255  6495  -0.4200 -0.4200      equal
     long_ahead     1  0x3FF    0.0800      8  300    255  6495  +0.0353 +0.0461      equal

``make tracking-figures-cases`` now also feeds the check a record with one tag a
fraction step off its channel, and the check stops on it.

What the sweep leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The aligning position is swept on grids, down to 0.0001 chip only near the worst
  points, so a narrow peak elsewhere is not excluded.
- Every code state was run only near the two worst points, and the long-burst table
  only on every 16th timing class.
- The alignments on the next or previous sample are a superset taken from the search
  map, which has lags in steps of 10 and four timing classes. The worst long-burst
  alignments lie in it, and the bench ran none of them, because the search takes a
  given one only at some lags.
- The channel of the sweep lives in the script. The reference model holds only the
  loop update, so the match with the RTL rests on the seven bench runs.
