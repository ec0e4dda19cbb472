Crosslink receive ranging modem
===============================

The modem acquires each receive burst of a crosslink by correlating its 1,023-chip
preamble against the link's code in the frequency domain, then tracks the rest of the
burst with one channel and tags code and carrier phase on each epoch strobe. A slot
sequencer runs a stored schedule of up to 256 slots over 64 links and exchanges
packets with the payload processor. The transmit path's 137-bit frame bus passes
through the block in two register stages.

The block is one flat partition, ``ranging_modem``, on IHP SG13G2, signed off at
133 MHz (``clk_core``, 7.52 ns) with eight SRAMs and about 49,000 standard cells
(below). The packet links run on ``clk_fabric`` at 50 MHz, asynchronous to the
core. The ports, packets and registers are given in the interface note (Ranging
modem interface).

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_loader``
     - ``sample_loader``
     - Removes the predicted Doppler, widens the samples to 12 bits and writes the capture window into the transform banks; in the guard it writes the next link's code
   * - ``u_transform``
     - ``transform_engine``
     - Bank addressing, both permutation networks, the radix-4 lane, twiddle tables and pass control
   * - ``u_peak``
     - ``peak_search``
     - Metric, peak and metric sum of the inverse transform's output
   * - ``u_track``
     - ``tracking_channel``
     - Carrier and code NCOs, early, prompt and late correlators, carrier and code loops
   * - ``u_tagger``
     - ``time_tagger``
     - Latches the tracking phases on each epoch strobe and queues time tags; keeps the loss-of-lock history (release 1.1); one tag per strobe pulse (release 1.3)
   * - ``u_sequencer``
     - ``slot_sequencer``
     - Slot state machine, table access, packet parser, outbound arbiter, configuration registers and status counters, cleared by a write (release 1.3)
   * - ``u_link``
     - ``link_crossing``
     - Two asynchronous FIFOs between the fabric links and the core
   * - ``u_frame``
     - ``frame_pipeline``
     - Two register stages of the frame bus, without reset

``code_generator`` is instantiated in ``u_loader`` (four chips a step) and in
``u_track`` (one chip a step). SRAMs, clock gates and synchronizers stand behind
wrapper modules.

Cell budget
~~~~~~~~~~~

The requirements estimate about 32,000 standard cells. The first synthesis with all
registers kept gave 50,902 cells with three twiddle multipliers and 48,730 with two.
The block is therefore built with two multipliers and planned at about 49,000
cells. The frozen RTL has 6,533
registers, and its cells are counted by unit below, with the logic
counted to the unit whose registers it feeds (``scripts/cells_by_unit.py`` on the
synthesized netlist):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Note
   * - ``u_transform``
     - 16,662
     - Lane with two multipliers, both permutation networks, twiddle tables
   * - ``u_track``
     - 11,598
     - Three loop-control copies take 5,300 of these
   * - ``u_sequencer``
     - 8,113
     - Triplicated state, configuration and parser copies
   * - ``u_loader``
     - 3,358
     -
   * - ``u_link``
     - 3,138
     - Two FIFOs of fabric-domain registers
   * - ``u_peak``
     - 2,766
     -
   * - ``u_tagger``
     - 1,709
     -
   * - SRAM wrappers, ``u_frame``, reset synchronizers, clock gates
     - 848
     -
   * - Output logic and tie cells reached from no register
     - 900
     -
   * - Total
     - 48,992
     -

The estimate is exceeded mainly by the triplicated copies, each kept with all its
registers and voters, and by the multiplier lane. The ceiling of the
sign-off limits is 64,000 cells.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Contents
   * - ``u_tbank0`` to ``u_tbank3``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 2,048 points of 12-bit I/Q, two points a word
   * - ``u_sbank0``, ``u_sbank1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Code spectrum, 2,048 points of 8-bit I/Q, four points a word
   * - ``u_schedule``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - Slot schedule, one word a slot
   * - ``u_links``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Link table, four words a link at addresses ``4 * link + word``

Each SRAM read is registered in a flop placed at the macro's pins. A read therefore
returns its data two cycles after the address is presented. A_BIST_EN is tied low,
A_DLY high and the bit masks high. In test mode the memory enables are held low.

Transform banks
~~~~~~~~~~~~~~~

A point index ``n`` has 11 bits, read as five radix-4 digits ``d0 = n[10:9]``,
``d1 = n[8:7]``, ``d2 = n[6:5]``, ``d3 = n[4:3]``, ``d4 = n[2:1]`` and the bit
``n[0]``. Point ``n`` is stored in bank ``(d0 + d1 + d2 + d3 + d4) mod 4`` at word address
``n[10:3]``. The word also holds point ``n ^ 1``: bits 11:0 hold I and bits 23:12 Q
of the point with ``n[0] = 0``, and bits 35:24 and 47:36 those of ``n[0] = 1``.

Any set of points that differ only in one digit lies in four different banks, and the
eight points with one word address lie in four different banks. Each pass therefore
reads one word from each bank in a beat.

Spectrum banks
~~~~~~~~~~~~~~

Point ``n`` of the code spectrum is stored at word address ``n[10:3]``, in ``u_sbank0``
when ``n[2] = 0`` and ``u_sbank1`` otherwise. Within the word, point ``n[1:0] = k``
has I in bits ``16k+7 : 16k`` and Q in bits ``16k+15 : 16k+8``.

Arithmetic
----------

All of it is bit-exact to the reference model (``model/``). Rounding is always half
up, computed as ``(v + 2^(s-1)) >> s`` with an arithmetic shift, and all results are
saturated to their width.

Doppler removal and widening
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The carrier phase ``phi`` is 32 bits. The phasor table holds, for ``m`` in 0 to 255,

- ``pc[m] = clamp(floor(128 cos(2 pi m / 256) + 0.5), -127, 127)``
- ``ps[m] = clamp(floor(-128 sin(2 pi m / 256) + 0.5), -127, 127)``

A sample ``s = sI + j sQ`` is mixed with the phasor at ``m = phi[31:24]``:
``vI = sI pc - sQ ps`` and ``vQ = sI ps + sQ pc``. The widened sample is
``sat12((v + 4) >> 3)``, which puts the 8-bit input at the top of the 12-bit range
(scale 16) after the phasor's scale of 128.

The loader's NCO starts with ``phi = 0`` and ``step48 = doppler << 16`` in the cycle
of the first sample of the capture window. In each core cycle after that,
``phi += step48[47:16]`` and ``step48 += sign_extend(doppler_rate)``. Each sample is
mixed with the ``phi`` of its cycle.

Code
~~~~

The code is a 1,023-chip Gold code from two 10-stage registers. G1 has the feedback
``g1[3] ^ g1[10]`` and starts at all ones; G2 has ``g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^
g2[9] ^ g2[10]`` and starts at the link's ``code_state`` (stage 1 in the lowest bit).
Each step shifts the feedback into stage 1, and the chip is ``g1[10] ^ g2[10]`` before
the shift. Chip 0 is taken as ``+CODE_LEVEL`` and chip 1 as ``-CODE_LEVEL``, with
``CODE_LEVEL = 1024``, and the imaginary part zero. The code load writes each chip as
two equal samples, points 0 to 2,045, and zeros at points 2,046 and 2,047.

Twiddles
~~~~~~~~

``W_k = exp(-2 pi j k / 2048)`` is held as 8-bit integers at scale 128:

- ``wr[k] = clamp(floor(128 cos(2 pi k / 2048) + 0.5), -127, 127)``
- ``wi[k] = clamp(floor(-128 sin(2 pi k / 2048) + 0.5), -127, 127)``

A twiddle of one (``k = 0``) is bypassed: the value is multiplied by 128
instead of by 127. Each product keeps the scale of 128 until the pass's rounding.

Forward transform
~~~~~~~~~~~~~~~~~

The forward transform is decimation in frequency in place, with five radix-4 passes
on the digits ``d0`` to ``d4`` in that order and then one radix-2 pass on ``n[0]``. Natural order in, and the output
position with digits ``(d0, d1, d2, d3, d4, b)`` holds frequency
``k = d0 + 4 d1 + 16 d2 + 64 d3 + 256 d4 + 1024 b``.

In radix-4 pass ``p`` (0 to 4) the quarter span is ``Q = 2^(9-2p)``. A butterfly takes
the four points ``n_q = base + q Q`` (``q`` = 0 to 3), where ``base`` has digit ``p``
zero, and ``j = n mod Q`` is the same for all four. With exact integer sums

- ``y0 = x0 + x1 + x2 + x3``
- ``y1 = x0 - j x1 - x2 + j x3``
- ``y2 = x0 - x1 + x2 - x3``
- ``y3 = x0 + j x1 - x2 - j x3``

(``j`` here the imaginary unit), the result written to ``n_q`` is
``sat12((y_q W_k + 256) >> 9)`` with ``k = (q j 4^p) mod 2048``, taken separately for
the real and imaginary parts. That is a scaling of 1/4.

The radix-2 pass writes ``sat12((x0 + x1 + 1) >> 1)`` to ``n`` and
``sat12((x0 - x1 + 1) >> 1)`` to ``n ^ 1``, for each even ``n``.

Code spectrum
~~~~~~~~~~~~~

The forward transform of the code writes its radix-2 pass into the spectrum banks
instead of the transform banks, each part saturated to 8 bits:
``c = clamp(r, -128, 127)``. This keeps the low eight bits of the 12-bit result,
because the code's spectrum is about 23 LSB rms and would round to almost nothing in
the top eight.

Multiply and inverse transform
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The inverse is decimation in time with conjugate twiddles, digit-reversed in and
natural order out. The radix-2 pass on ``n[0]`` comes first, then radix-4 passes on
``d4``, ``d3``, ``d2``, ``d1`` and ``d0``.

The code-spectrum multiply is folded into the radix-2 pass, whose twiddles are all
one. For each even ``n``, with ``X`` from the transform banks and ``C`` from the
spectrum banks, ``z = X conj(C)`` without rounding, then ``n`` gets ``sat12((z0 + z1 + 4) >> 3)``
and ``n ^ 1`` gets ``sat12((z0 - z1 + 4) >> 3)``. The shift of 3 is the pass's 1/2 and
a product scaling of 1/4. A preamble at a quarter of full scale then gives a peak of
about 64 in each part, and one at a sixteenth still about 16 (the weak-signal case of
the design review).

In inverse radix-4 pass ``p``, the four inputs of a butterfly are first twiddled,
``t_q = x_q conj(W_k)`` with the same ``k = (q j 4^p) mod 2048`` (or ``128 x_q`` when
``k = 0``), and then

- ``y0 = t0 + t1 + t2 + t3``
- ``y1 = t0 + j t1 - t2 - j t3``
- ``y2 = t0 - t1 + t2 - t3``
- ``y3 = t0 - j t1 - t2 + j t3``

and ``n_q`` gets ``sat12((y_q + 256) >> 9)``.

Peak search
~~~~~~~~~~~

The last inverse pass's write data is the correlation. For each point the metric is
``|I| + |Q|`` (13 bits). The peak is the largest metric, and of equal metrics the one
with the lowest index. The index is formed from the write address and the lane
position and compared explicitly, because the outputs do not arrive in index order.
The metric sum is the sum of all 2,048 metrics (24 bits).

Transform schedule
------------------

The engine works in beats. In radix-4 and radix-2 passes a beat reads one word from
each of the four banks in one cycle and writes the four result words back, in place,
``L = 11`` cycles later, counted from the cycle in which the read address is
presented to the cycle in which the write is presented; the registered reads lie
inside these 11 cycles. A single-port bank cannot be read and written in one
cycle. ``L mod B`` must therefore not be zero for any beat length ``B`` in use (2, 3
and 4), and 11 suits all three.

.. list-table::
   :header-rows: 1

   * - Pass
     - Beat with three multipliers
     - With two
   * - Radix-4 (6 twiddle products a beat)
     - 2 cycles
     - 3 cycles
   * - Forward radix-2 (no products)
     - 2 cycles
     - 2 cycles
   * - Multiply and inverse radix-2 (8 products a beat)
     - 3 cycles
     - 4 cycles

Beat ``i`` of a radix-4 pass ``p`` takes the eight-bit count ``i`` as the four digits
other than ``d_p``, in order of significance, with ``n[0]`` free: the beat covers the
two butterflies ``n[0] = 0`` and ``n[0] = 1``. Beat ``i`` of a radix-2 pass reads word
address ``i`` in every bank. The multiply pass staggers its reads, banks 0 and 1 in the
first cycle of the beat, bank 2 in the second and bank 3 in the third (with two
multipliers, one bank a cycle), and writes each word 11 cycles after its read. It
reads both spectrum words of the address in the beat's first cycle.

A pass starts reading in the cycle after the previous pass's last write. A pass of
256 beats of ``B`` cycles therefore takes ``256 B + 11 - B`` cycles (522 for two-cycle beats),
and the multiply pass ``256 B + 11`` with its stagger. The first pass of a search
starts reading within 10 cycles of the cycle that takes the last captured sample,
the loader's zero word included; the peak search reports within 10 cycles of the last
write of the last pass.

Search cycle budget
~~~~~~~~~~~~~~~~~~~

The search is counted from the cycle that takes the last preamble sample to the
first word of the ``SEARCH_RESULT`` on ``link_out``. The bound is 7,200 cycles with
three multipliers and 11,000 with two, and this build has two. The steps
with three multipliers are:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Loader drain and zero word
     - 10
   * - Forward transform, 6 passes of 512 + 10
     - 3,132
   * - Multiply and inverse radix-2 pass, 768 + 11
     - 779
   * - Inverse radix-4 passes, 4 of 512 + 10 and the last to its final write
     - 2,609
   * - Peak search drain, result to the outbound queue
     - 10
   * - Outbound FIFO and crossing to ``link_out``
     - 20
   * - Total, against 7,200 for three multipliers
     - 6,560

With two multipliers, as built, the radix-4 passes take 768 + 9 cycles and the
multiply pass 1,024 + 11, 9,366 cycles in all. The model's schedule check
(``model/check_schedule.py``) gives these counts.

The code spectrum of the next slot takes the 256-cycle code load and six passes,
3,388 cycles with three multipliers and 4,663 with two. The guard minimum
``GUARD_MIN`` is therefore 3,500 cycles with three multipliers and 4,800 with two.

Slots
-----

A slot is a guard followed by a burst.

1. At the slot start the sequencer reads the schedule entry, then the link record
   under one grant, and starts the guard timer of ``guard`` core cycles.
2. If the entry or the record is not valid, or ``guard < GUARD_MIN``, the slot is
   reported at once and makes no search. Otherwise the loader writes the link's code
   into the transform banks and the engine transforms it into the spectrum banks.
3. The burst starts when the guard timer ends and lasts ``burst * 1024`` samples. The
   capture window starts at burst sample ``capture_offset`` and takes 2,046 samples.
   The predicted range must place the preamble within 800 samples of the window's
   start: nearer to a whole code period the window holds the code's wrap, whose second
   peak can win by one chip. With rectangular chips at a quarter of full scale,
   carrier phase zero and no noise it did from 850 samples on (``make tracking-sweep``).
4. After the last captured sample the loader writes the zero word and the engine runs
   the search. The sequencer sends the ``SEARCH_RESULT``.
5. If the search detected the preamble, the tracking channel aligns to the code
   (see Tracking) and tracks to the end of the burst.
6. At the end of the burst, or at the end of the search if that is later, the
   sequencer writes the record back with the final loop state in word 3, unless a load
   of that link cancelled it. Then the next slot starts, or the sequencer stops if
   ``run`` is low.

A slot whose channel did not track writes nothing back.

The slot's timing in detail:

- The guard starts in the cycle after the last record word arrives and lasts
  ``guard`` cycles. Burst sample 0 is the first sample after it. At a run start, with
  ``P`` as in the interface note (Ranging modem interface, section Read replies), the
  guard's first cycle is ``P+13``, so burst sample 0 is the first sample in cycle
  ``P+13+guard`` or later.
- Capture starts at the first sample whose burst index is at least
  ``capture_offset`` once the code spectrum is ready, so a late spectrum cannot hang
  the slot. A window that does not fit in the burst still completes with its search.
  It takes its remaining samples after the burst's end, also when it starts after the
  burst's end.
- Tracking is armed only if the burst has not ended when the detection is known. The
  write-back writes word 3 alone, under one grant; words 0 to 2 are left as loaded.
- A slot whose schedule entry is not valid reads no record and reports link 0. A short
  guard with a record that is not valid sets both skip flags.
- The slot index returns to 0 after ``last_slot``. ``STATUS.slot`` holds the slot that
  runs, or in idle the last one that ran.
- The sequencer has priority over the parser for the link table. A load holds the
  table for four cycles.

Tracking
--------

The tracking channel has a carrier NCO (32-bit phase and a 16-bit cycle count) and a
code NCO (10-bit chip count, 0 to 1,022, and a 32-bit fraction). The cycle count is
bits 47:32 of a 48-bit phase to which the sign-extended step is added. Both advance in
each core cycle while the channel tracks and hold otherwise.

Alignment
~~~~~~~~~

The channel aligns without stepping its code generator to an arbitrary chip. After a
detected search, with the signed lag ``l`` (the peak index, less 2,048 when it is
1,024 or more), it waits for the first sample whose count ``s`` from the first sample
of the capture window satisfies ``(s - l) mod 2046 = 0``. That sample is chip 0 of the
code: the channel starts there with chip count 0, fraction 0, the code generator at
its start state, the carrier phase and cycle count at zero, and the carrier integrator
and code correction from word 3 of the record. The lock counter and the six
accumulators start at zero. The wait is at most one code period.

Correlators
~~~~~~~~~~~

Each sample is mixed with the carrier NCO's phase as in the loader and multiplied by
the early, prompt and late chips (``+1`` for chip 0, ``-1`` for chip 1): prompt is the
chip of the code phase, early half a chip ahead and late half a chip behind. In the
first chip after alignment the late chip is taken equal to the prompt chip. Six
24-bit accumulators (``IE``, ``QE``, ``IP``, ``QP``, ``IL``, ``QL``) saturate.

Loops
~~~~~

When the prompt chip count wraps from 1,022 to 0 the accumulators are dumped (the
sample of the wrap starts the next period) and the loops update, with the shifts of
the ``LOOP`` register, less one each for the carrier while not locked:

- ``e_carrier = IP >= 0 ? QP : -QP``
- ``carrier_integrator += e_carrier >>> integrator_shift``
- ``carrier_step = doppler + carrier_integrator + (e_carrier >>> carrier_shift)``
- ``e_code = (|IE| + |QE|) - (|IL| + |QL|)``
- ``code_correction += e_code >>> (code_shift + 4)``
- ``code_step = CODE_STEP + (carrier_step >>> 11) + code_correction + (e_code >>> code_shift)``

The loop shifts truncate rather than round. Not locked is judged on the lock count
before the dump's own update.

The update of a dump takes effect in three steps: the lock count and carrier
integrator change in the fifth cycle after the wrap cycle, the carrier step and code
correction in the sixth, and the code step in the seventh. Each NCO advances with
the step it holds in the same cycle.

The code loop has a proportional path beside its integrator, because an integrator
alone on the code rate makes a loop that swings by half a chip instead of settling.
The discriminator is not normalized, so the loop gain follows the signal amplitude,
and ``code_shift`` is set near ``log2(A) - 3`` for a widened amplitude ``A`` (6 at a
quarter of full scale). The search resolves the lag to a sample, so the aligning
sample can lie up to about half a chip into chip 0 and the channel starts that far
behind the signal. With two samples a chip the loop does not pull such an offset in:
while every sample stays on its side of the early and late chip edges, the early and
late sums are equal and the loop keeps its step. For an input at a quarter of full
scale and carrier phase zero, with ``code_shift`` 6 and any other ``LOOP`` fields, a
link record whose ``doppler``, ``doppler_rate`` and word 3 are zero, rectangular chips
at 20.46 Msps, no noise and no Doppler, the latched code phase lies between 0.43 chip
behind and 0.06 chip ahead of the code phase of the sample given in the latch cycle,
for any lag up to 800 samples and any aligning position, from the seventh to the ninth code period after the alignment
(``make tracking-sweep``, with ``LOOP`` 0x1637, on the release 3.0 RTL, whose channel
later releases keep). The other fields do not matter there: the mixed samples have no
quadrature part, so ``QP`` and ``e_carrier`` are zero, the carrier step stays zero, and
``lock_threshold`` acts only through the carrier shifts. At any other carrier phase,
or with word 3 not zero, the carrier loop or the code correction acts, the path
of the code phase depends on the carrier phase and on ``carrier_shift``,
``integrator_shift`` and ``lock_threshold`` too, and no range is given. A 1 ms burst
tracks for at most about 8.3 code periods. For the same input the ahead side later
grows, to about 0.47 chip in the 30th period. The proportional term is zero until the
first dump and is not carried over in word 3.
``CODE_STEP = 330357259`` is 10.23 MHz in chips per core cycle times 2^32. The shift of
11 scales carrier Doppler to code Doppler for the crosslink carrier. The lock counter
counts up to 15 when ``|IP| > 2 |QP|`` and down to 0 otherwise; the channel is locked
while it is at least ``lock_threshold``.

Loss of lock (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds header bit 18 of ``TIME_TAG``, ``lock_lost``; release 1.0 sends it
as zero. The navigation software differences the carrier phase of successive tags,
which is valid only while the channel held lock in between. The bit is set when the
carrier phase of this tag cannot safely be differenced against the previous tag that
the processor received. Cycles below are core cycles; a tag's latch cycle is the
second cycle after the one in which ``epoch_strobe`` is sampled high, in which the
phases are taken.

The time tagger keeps a loss history, one bit. It is set at the end of every cycle

- in which tracking valid (header bit 19's signal: tracking, and the lock counter at
  or above ``lock_threshold``) is low;
- in which a dump's lock test fails (``|IP| > 2 |QP|`` false), whatever the lock
  counter shows. A dump counts in the cycle before its lock count changes, the fourth
  after the wrap cycle;
- that is the latch cycle of a tag dropped because the queue was full. A dropped tag
  does not clear the history.

A tag stored in the queue takes as its ``lock_lost`` the history, or-ed with both
conditions of its own latch cycle, and the history then restarts from those two
conditions alone. The interval of a stored tag therefore runs from the latch cycle of
the previous stored tag to its own, both included: a tag made while tracking valid is
low marks the next stored tag too. The bit is stored with each queued tag.

On the outbound path a tag can still be lost: a fabric reset empties the outbound
FIFO, and the arbiter drops a tag that it was sending. The arbiter keeps a lost-tag
flag that is set at the end of each cycle in which it sees the fabric reset (through
the core's synchronizer; a partly sent packet is dropped only then), and is cleared
at the edge at which a ``TIME_TAG`` header enters the outbound FIFO while it sees no
fabric reset. Each ``TIME_TAG`` header leaves with bit 18 equal to the stored bit
or-ed with the flag. The first ``TIME_TAG`` written into the outbound FIFO after a
fabric reset, or after a partly sent tag was dropped, therefore has the bit set,
whether or not a tag was in the FIFO when the reset came.

With ``lock_threshold`` at zero the lock counter always passes, so the bit then
reports gaps in tracking, failed dumps and lost tags only.

A core reset sets the history and the lost-tag flag. Neither reset value can be seen
at the ports: tracking valid is low for thousands of cycles after a core reset (no
slot has run, so the channel is not tracking), which sets the history before any tag
can be sent, and the first tag's ``lock_lost`` is one either way. No test can reach
the reset values, and an error in them stays unseen.

No other packet, register, port or latency changes, and the latch stays two cycles
after the strobe. Header bits 17:16 stay zero.

Strobe pulses (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's timing unit makes ``epoch_strobe`` from its own counter, and a pulse can last
more than one core cycle. Releases 1.0 to 1.2 make a tag in every cycle in which the
strobe is high, so a pulse of three cycles gives three tags with consecutive epoch counts
and can fill the tag queue. From release 1.3 a pulse makes one tag, in its first high
cycle.

The tagger keeps the strobe of the cycle before in a register, and its first strobe stage
takes the strobe only while it is high and the kept one low. The latch therefore stays
in the second cycle after the first high cycle, for every width, and the epoch count,
the loss history and the queue see one strobe a pulse. Pulses need one low cycle between
them, and two pulses that touch are one.

The kept strobe has no reset. ``clk_core`` runs through the core reset, which the reset
synchronizer needs anyway, so the register samples the strobe during the reset too. A
pulse that is high in the reset's last cycle makes no tag: its first cycle fell in the
reset, and a tag made at the reset's end would latch the phases late. A pulse that rises
in the first cycle after the reset is tagged, with count 1. A reset value of zero would
instead tag a pulse held across the reset's end. The register's clock is the tagger's own
ungated ``clk_core``, so idle strobes, strobes after a search and strobes in tracking are
treated alike. The cycles at the reset's end are given in the interface note (Ranging
modem interface, section Resets).

Status counters
---------------

``STATUS.packet_errors`` counts the malformed words that the parser drops and
``STATUS.dropped_tags`` the tags dropped at the full tag queue. Both are 8-bit counters
that saturate at 255. The core reset clears them, and so does, from release 1.3, a
``CONFIG_WRITE`` to ``STATUS``, which releases 1.0 to 1.2 accept with no effect. The
processor polls them to find link faults and lost tags, and the clear lets it do that
without a core reset, which would also stop the schedule and lose the tracking state.

The clear takes effect at the edge at which the parser takes the write's payload word,
like every register write, and its data is ignored. An event counted at that edge is
counted from zero, so the clear loses no event. Events between the edge of the
``STATUS`` read that the processor last saw and the clear's edge are counted and then
cleared unseen. The edges of each event, and that window, are given in the interface
note (Ranging modem interface, section Clearing the status counters).

The counters are part of the triplicated configuration. Each copy's parser decodes the
write itself and clears only its own copy's counters, so no clear net is shared between
copies: a shared one would be a single point whose upset clears all three. A wrong clear
in one copy, held or transient, is outvoted, and that copy takes the voted value again
at the next edge.

Triplication
------------

Configuration registers, the sequencer's state (state machine, slot index, timers,
parser control), and the tracking loops' state (integrators, NCO step words, loop mode
and lock counter) are triplicated. Each copy, with its voter, next-state and write
decode logic and flops, is one instance of a copy module named with the suffix
``_tmr_a``, ``_tmr_b`` or ``_tmr_c``, whose hierarchy synthesis keeps with all its registers.
Untriplicated inputs enter at the copy's ports; untriplicated logic reads the copy-A
voter. Each copy has a separate reset synchronizer output, and triplicated flops are on
ungated clocks.

The parser's control state (state, packet type, address and word count) is in the
copies too, and each configuration copy is written by the decode of the same copy, so one
upset in the parser cannot write the same false value into all three. Data words stay
single.

Placement follows the interleaved regions of the reference paper on radiation-tolerant
physical implementation (Optimal Physical Implementation of Radiation Tolerant
High-Speed Digital ICs in Deep-Submicron Technologies, section 2.2). Inside each zone
with triplicated logic the rows repeat as two rows for copy A, three free, two for B,
three free, two for C, three free (15 rows, 56.7 um). Bands of different copies are
at least three rows (11.34 um) apart, above the 10 um required
between copies.

Clock gates of the copies (release 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.0 the flops of each copy are on gated clocks of their own, to save the
clock power of copies that reload an unchanged value in almost every cycle. The state
of a copy is split in bit order into banks of at most eight registers, so that a gate
drives its bank without a buffer level between. Each bank has its own ``clock_gate``
(``g_bank[i].u_bank_gate``). Its enable ``bank_load[i]`` is asserted when the bank's
part of the next state differs from its state, from a comparator inside the copy, and
its test enable is ``scan_en``, as on the unit gates. A bank therefore loads in exactly
those cycles in which a load changes one of its bits, and the copy holds the values of
the ungated release 1.3 copy in every cycle. An upset bit differs from the value
computed from the vote, so it opens its bank's gate and is reloaded at the next edge
as before.

The comparators, gates, enables and gated clocks of a copy are never shared with
another copy. They sit in the copy's band and count in its cone for the spacing between
copies. The copy's triplication region follows each gate's enable as well as the
flip-flops' data and reset pins, so cells that repair adds on an enable stay in the
band. An upset in a gate's latch costs that bank at most one missed load. The other
two copies outvote it for that cycle, and the next cycle's compare sees the difference
and loads. A latch that opens when it should not reloads an unchanged value.

We checked every copy register for a next state taken from the copy's own flops
rather than from the vote, since such a register would keep an upset until its next
write and its gate would not reload it. There is none. The own flops (``state_q``, or
``state`` in ``track_loop_copy``) reach the next-state logic only as one input of the
voter, and the default of every next-state field is the voted field. The comparators
are the only other readers of the own flops. This was found by reading the four
modules. Each patched module is proved equal to release 1.3's, with its gates taken as
enables, from any register state (``make release20-copy-proofs``), so the gates keep no
upset longer than the ungated copies do.

.. list-table::
   :header-rows: 1

   * - Module
     - Bits per copy
     - Banks
     - Next state from
     - Bits that hold their own value
   * - ``config_copy``
     - 49 (run, last slot, threshold, loop word, two status counters)
     - 7
     - Vote, write decode of the same copy's parser, write data, packet errors, dropped tags
     - None
   * - ``parser_copy``
     - 18 (phase, resync, packet type, address, word count)
     - 3
     - Vote, inbound word, table handshake, fabric reset
     - None
   * - ``sequencer_state_copy``
     - 54 (slot, timer and search phases, armed, tracked, cancel, slot index, guard
       timer, sample count)
     - 7
     - Vote, run and last slot of the same copy's configuration, table and unit
       handshakes
     - None
   * - ``track_loop_copy``
     - 136 (mode, update step, lock count, carrier integrator, code correction,
       carrier and code steps)
     - 17
     - Vote, loop events, discriminator outputs, link table words
     - None

Clocks, resets and scan
-----------------------

``clk_core`` clocks everything but the fabric halves of the two FIFOs. Each crossing
is a Gray pointer or a two-stage synchronizer behind the ``sync_cell`` wrapper, and so
is each domain's view of the other's reset, for its assertion as well as its release.
A core reset can be shorter than a fabric cycle, so it first clears a ``clk_fabric``
stage that holds it for that synchronizer. After a core reset the core halves of both
FIFOs wait until that view has come back through one more synchronizer on ``clk_core``
and shows the reset taken (release 3.2). Clock
gates are sg13g2_slgcp_1 behind ``clock_gate``, with the test enable on ``scan_en``,
one for each of ``u_loader``, ``u_transform``, ``u_peak`` and ``u_track``. Reset
behaviour is given in the interface note.

Scan is full, in eight chains: chain 7 holds the fabric flops and chains 0 to 6 the
core's. No chain ends on a synchronizer's first stage.

Floorplan
---------

The outline is sized for 48% utilization, standard cells and macros over the core.
The eight SRAMs cover 612,000 um2. From top to bottom: the spectrum banks, channel X1
(their registers), ``u_tbank0`` and ``u_tbank1`` with pins down, channel X2 (lane,
permutation networks, twiddle tables, bank registers, peak search),
``u_tbank2`` and ``u_tbank3`` with pins up, channel X3 (sequencer and configuration),
and ``u_links`` and ``u_schedule`` with pins up along the bottom edge. The loader,
tracking channel and tagger sit west of the bank cluster beside the sample pins. The
frame bus has a separate corridor along the east edge, and ``u_link`` sits at the east
edge beside the link pins. Signals use Metal1 to Metal5, the grid Metal1, Metal5 and
TopMetal1.

The sizes follow from the frozen RTL's synthesis: 716,191 um2 of standard cells and
612,430 um2 of SRAM give, at 48%, a core of 1,799.04 by 1,542.24 um (aspect 1.17)
in a die of 1,839.36 by 1,587.60 um. The core is wider than the SRAM rows need, and
its height is shared as X1 120 um, X2 594 um and X3 353 um. Across the core, from
west to east: the west zone for the loader, tracking channel and tagger (354 um), the
transform bank column ``u_tbank0``/``u_tbank2`` (596 um), a bank channel of 146 um,
the column ``u_tbank1``/``u_tbank3`` and the east corridor of 106 um. The banks'
outer edges lie on the global router's 7.2 um grid, so that no gcell beside them is
a sliver.

- Macro halos are 40 um on each pin edge. The other edges get a 5 um placement ring,
  because fill cells closer than that to an SRAM's array well break the well-spacing
  rule NW.b1.
- Soft placement blockages keep the channels between the SRAMs of a row, the east
  corridor beside the transform banks and a 40 um column west of them free of
  placed logic, so that their wires keep the vertical tracks at the channels'
  mouths. Repair and legalization may still put buffers there.
- The core grid is Metal1 rails and TopMetal1 straps, with a Metal5 and TopMetal1
  ring. Metal5 straps run only over the SRAMs, three pairs of 3 um at a 40 um pitch,
  crossing their Metal4 supply pins and leaving about 85% of the Metal5 tracks
  there free. Over the logic a Metal5 strap would block the rails' via stacks to
  TopMetal1.
- The frame bus's 137 stage-one registers are placed in an array below the north
  pins and the 137 stage-two registers above the south pins, in the corridor beside
  the spectrum banks and the bottom SRAMs, seven to ten a row with two free rows after each
  row for the input and hold buffers. The wires between the stages run once down the
  corridor.
- The triplication bands of the west zone end 40 um short of the transform banks.

Starting utilization (release 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 keeps the core of release 1.0 (the outline and pins of release 1.3) and
places the spare islands in the floorplan, before global placement. The starting
utilization counts the synthesized cells, the islands and the SRAMs over the core
of 2,774,551 um2:

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um2)
     - Points of the core
   * - Synthesized cells, gates and the copies' comparators included
     - 718,813
     - 25.91
   * - 159 islands in the copies' bands
     - 42,985
     - 1.55
   * - 167 plain islands
     - 45,148
     - 1.63
   * - Eight SRAMs
     - 612,430
     - 22.07
   * - Start
     - 1,419,376
     - 51.2

A start near release 1.0's was expected (716,191 um2 of cells, 47.9%). Gating was
to remove the recirculating multiplexers of the 3,020 enable registers, about
44,000 um2, and so to pay for the islands in the copies' bands. Synthesis gates
1,410 of those bits and keeps the multiplexers of the enables that it leaves
ungated (section Clock gates, below), and those of 264 of the gated bits. With the gates
and comparators added, the cells come out 2,622 um2 larger than release 1.0's
rather than smaller. The plain islands, 1.63 points, were not counted in that
expectation. The floorplan stage fails outside 50.5% to 52%
(``scripts/start_utilization.py``).

Starting utilization (release 3.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 keeps the core, the islands and the window of release 2.0. Synthesis for
6.667 ns makes the cells larger, and the explicit gates on the enables that release
2.0 left ungated take their multiplexers away:

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um2)
     - Points of the core
   * - Synthesized cells, gates and the copies' comparators included
     - 713,948
     - 25.73
   * - 159 islands in the copies' bands
     - 42,985
     - 1.55
   * - 167 plain islands
     - 45,148
     - 1.63
   * - Eight SRAMs
     - 612,430
     - 22.07
   * - Start
     - 1,414,511
     - 51.0

The copies' next-state logic grows by about 8% in the sequencer state copies, whose
sample-count banks are built twice (section Clock period, release 3.0). At 53% of
their bands the loop copies then need 22 periods of the west zone, which has 21, so
release 3.0's copies may fill 54% of their bands.

Clock period (release 3.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 is signed off with ``clk_core`` at 6.667 ns, and the payload runs it at
7.52 ns. Its constraints (``constraints/func_fast.sdc``, ``shift_fast.sdc``) bound
the crossings, the reset ports and the gate enables that the other clock reaches by
one core period of 6.667 ns, in both modes. Port budgets in ns, the fabric and
shift clocks and every latency in cycles are those of release 2.0, and releases 3.1
and 3.2 keep all of this. Three changes make the period:

- The loader's two carrier steps are separate sums, so that the capture start, which
  comes late from ``sample_valid``, only selects between them. The start's sum is 32
  bits wide, since the low half of the Doppler term is zero.
- In each sequencer state copy, the banks that hold the sample count are worked out
  for a cycle with a sample and for one without, and ``sample_valid`` selects the
  next state and the bank's enable last. Each enable still compares the next state
  with the copy's own bits, so an upset is reloaded at the next edge. No enable is
  registered ahead of its cycle.
- Each SRAM read register stands at its ``A_DOUT`` pin, just outside the pin
  keep-out, and its ``A_DOUT`` net has no buffer (``flow/sram_read_registers.tcl``).
  A read then leaves the register about 0.35 ns for the wire and the clock skew.

Clock tree
~~~~~~~~~~

``clk_core`` enters at the middle of the west edge. The tree is built from buf_4,
buf_8 and buf_16 with clusters of at most eight sinks (the cells' fanout limit), and
with no set distance between buffers. A distance of 100 um, which the tree builder
raised to 40 rows, put a buffer every 151 um on each branch and gave a tree of 34
levels. The four clock gates (loader, transform, peak search, tracking) sit in the
tree, and the SRAM clock pins are delayed to within 0.25 ns of the registers' mean
arrival. ``clk_fabric`` has a separate tree of four levels for its 333 registers.

Clock gates (release 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.0, synthesis infers a gate (``sg13g2_slgcp_1``, the cell behind
``clock_gate``) from the load enable of registers that share that enable and a
clock, for banks of one to eight registers. Eight is the fanout limit of the cell's
output. One register already pays for its gate up to an enable duty of 0.23 in the
power estimate (``runs/012-release-2.0``), so no larger minimum is set. No gate is
inferred inside a triplicated copy, whose banks have the gates of the patch
(section Clock gates of the copies). Every gate's test enable is ``scan_en``.

Synthesis takes an enable only where it can time it against the gate's clock. It
leaves ungated every enable that depends on a value from the other clock, through
the link FIFOs' synchronized status or the fabric reset's synchronizer. These
registers keep their recirculating multiplexers and are listed in the integration
notes (section Release 2.0).

The tree builder takes each gate as a sink of its parent clock and builds the tree
below it for that gate's bank alone, one leaf buffer for at most eight registers. A
gate below a unit gate takes the place of a buffer level, so its registers sit five
stages below the unit gate (three buffers, the gate and a leaf) like the ungated
registers beside them. After the tree is built, the root buffers of both clocks are
moved beside their pins, since the tree builder had left the core clock's 170 um
away. Each leaf whose pins span 120 um or less is then made one size smaller
(``buf_16`` to ``buf_8``, ``buf_8`` to ``buf_4``, ``buf_4`` to ``buf_2``), which
draws less internal power and keeps the clock slew within its limit.

Clock gates (release 3.0)
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 gates the enables that synthesis left ungated in release 2.0 through
``clock_gate`` instances on their existing load enables, at most eight registers a
gate, each with ``scan_en`` as its test enable:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Gates
     - Enable
   * - Tagger's tag queue (four entries) and epoch count
     - 480
     - 62
     - the entry's write, the strobe's count
   * - Outbound FIFO's words (core side)
     - 264
     - 40
     - the word's write
   * - Reply buffer's words and reply registers
     - 268
     - 34
     - the word's write, the commit
   * - Schedule and link valid bits, access owner and address
     - 338
     - 43
     - the table write, the access
   * - Tracking target, proportional and code loop terms
     - 88
     - 14
     - the loop update

A valid-bit bank is clocked by the table's whole write enable and reloads its own
bits but the addressed one. The inbound FIFO keeps its words as in release 2.0. No
gate is inside a triplicated copy. The FIFO words and tag queue entries are held in
packed arrays, since each word is written on clocks of its own.

Leaf balance (release 3.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder balances the registers to within about 0.14 ns, and the routed tree
spreads them further. In release 3.2's routed layout, before the balance, the core
clock's arrivals at its registers spread over 0.290 ns at the slow corner with the 5%
late derate, about 0.28 ns of sign-off skew. Both ends are a few leaves: a bank
behind a gate whose parent is a small buffer driving eight gates arrives late, and a
bank whose gate took the place of a buffer level arrives early.

The ECO stage therefore balances the leaves on the routed database before its repair
(``flow/clock_balance.tcl``). It reads its own extraction with the kit's rules, the
technology LEF's via resistances and the slow corner's 12% more capacitance, since
the flow's parasitics give the vias a tenth of that resistance and read the spread
about a fifth smaller. Then:

- Each clock buffer on the paths of the leaves within 0.06 ns of the latest arrival
  is tried one size up (``buf_2`` to ``buf_4`` and so on), those on most such paths
  first, and kept where those leaves come at least 3 ps earlier and no leaf becomes
  the latest. Four passes at most.
- The floor is the latest arrival less 0.14 ns. Each leaf below it first gets a
  smaller driver, one size at a time, while it stays within the latest arrival and its
  clock pins' slew within 0.15 ns at the slow corner (about 0.11 ns at the typical
  corner, where the limit is 0.15 ns). A leaf still below the floor gets a ``buf_2``
  beside its driver that takes all its registers, made larger until the slew is met.

The 0.14 ns is about 0.133 ns without the derate, and the new and resized cells' wires
add about 0.01 ns once routed, which puts the sign-off skew near release 1.3's 0.119
ns with about seventy edits. A floor of 0.12 ns would need about two hundred. The SRAM
clock pins keep the delay of the tree hook above.

Spare cells (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds spare-cell islands to the routed release 1.1 layout, so that later
fixes need new metal and via masks only. An island holds two ``sg13g2_sdfrbpq_1``,
one ``sg13g2_buf_4``, two inverters, two NAND2, two NOR2, one AOI22, one OAI21, one
MUX2 and one XOR2, with four tie-low and one tie-high cell, each tie driving at most
eight pins. Inputs are tied (resets inactive, everything else low, clocks included)
and outputs are open. The islands are set out channel by channel between the SRAMs'
keep-outs: a full row along each keep-out with SRAM pins, and alternating rows and
columns 90 um apart elsewhere, so that every point of a channel lies within 90 um of
an island. In the triplication zones an island position holds one island in each
copy's band of one period, and the islands of a copy's band belong to that copy's
region. Registers still beyond 90 um get an island of their own.

