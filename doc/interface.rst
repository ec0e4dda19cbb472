Ranging modem interface
=======================

The modem is seen from outside through four groups of ports: the sample stream and
epoch strobe on the west edge, the two packet links to the payload processor on the
east edge, the frame bus that passes from north to south, and the test ports on the
south edge. Bits are numbered from 0, and signed fields are two's complement.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 133 MHz (7.52 ns)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``clk_fabric``
     - in
     - 1
     -
     - Fabric clock of the packet links, 50 MHz, asynchronous to ``clk_core``
   * - ``rst_fabric_n``
     - in
     - 1
     - async
     - Fabric reset, active low
   * - ``sample_data``
     - in
     - 16
     - core
     - One complex sample: I in bits 15:8, Q in bits 7:0, signed
   * - ``sample_valid``
     - in
     - 1
     - core
     - ``sample_data`` holds a new sample in this cycle
   * - ``epoch_strobe``
     - in
     - 1
     - core
     - Pulse from the timing unit, one or more core cycles long, with at least one low cycle between pulses; each pulse gives one time tag (release 1.3; releases 1.0 to 1.2 take one-cycle pulses and tag every high cycle)
   * - ``link_in_data``
     - in
     - 32
     - fabric
     - Inbound packet word
   * - ``link_in_first``
     - in
     - 1
     - fabric
     - The word is the first word (header) of a packet
   * - ``link_in_valid``
     - in
     - 1
     - fabric
     - The sender offers a word
   * - ``link_in_ready``
     - out
     - 1
     - fabric
     - The modem takes the word in this cycle if ``link_in_valid`` is high
   * - ``link_out_data``
     - out
     - 32
     - fabric
     - Outbound packet word
   * - ``link_out_first``
     - out
     - 1
     - fabric
     - The word is the first word of a packet
   * - ``link_out_valid``
     - out
     - 1
     - fabric
     - The modem offers a word
   * - ``link_out_ready``
     - in
     - 1
     - fabric
     - The payload processor takes the word in this cycle if ``link_out_valid`` is high
   * - ``frame_in``
     - in
     - 137
     - core
     - Transmit frame bus from the north
   * - ``frame_out``
     - out
     - 137
     - core
     - ``frame_in`` delayed by two ``clk_core`` cycles
   * - ``scan_in``
     - in
     - 8
     - core, fabric
     - Scan chain inputs; chain 7 is the fabric chain
   * - ``scan_out``
     - out
     - 8
     - core, fabric
     - Scan chain outputs; low in functional mode
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, which also opens all clock gates
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode: reset synchronizers bypassed, SRAM enables held low

A transfer on a link happens in every ``clk_fabric`` cycle in which valid and ready
are both high. The sender may not withdraw a word it offers until it is taken, except
through its own reset. ``sample_valid`` may be high at most every second core cycle.
The nominal rate is 20.46 Msps, one sample every 6.5 core cycles on average.

Every input is sampled on the rising edge of its clock. ``scan_en`` and ``test_mode``
are held low in functional operation.

Packets
-------

A packet is a header word with ``first`` high, followed by a fixed number of payload
words with ``first`` low. The number of payload words follows from the type in bits
31:28 of the header. Bits that the tables below do not name are zero when sent and
ignored when received.

Inbound packets
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Header fields
     - Payload words
   * - 0x1
     - ``CONFIG_WRITE``
     - register address in 7:0
     - 1: the register value
   * - 0x2
     - ``CONFIG_READ``
     - register address in 7:0
     - 0
   * - 0x3
     - ``SCHEDULE_WRITE``
     - slot in 7:0
     - 1: the schedule entry
   * - 0x4
     - ``SCHEDULE_READ``
     - slot in 7:0
     - 0
   * - 0x5
     - ``LINK_WRITE``
     - link in 5:0
     - 8: record word 0 bits 31:0, word 0 bits 63:32, word 1 bits 31:0, and so on to word 3 bits 63:32
   * - 0x6
     - ``LINK_READ``
     - link in 5:0
     - 0

The parser handles a malformed stream as follows, and counts each case in
``STATUS.packet_errors``:

- A header with any other type is dropped.
- A word with ``first`` high that arrives before the open packet is complete ends that
  packet, which is dropped without any effect, and starts a new packet.
- A word with ``first`` low while no packet is open is dropped.

Each stray word counts as an error, including the payload words after a header of
unknown type. A header of unknown type that also cuts an open packet counts twice.
Words discarded after a reset, and a packet dropped because of a fabric reset, are
not counted. A packet that is complete but still waits for a table or the reply
buffer is carried out even if a fabric reset comes.

A write takes effect only when its last word has arrived. A ``LINK_WRITE`` is
buffered in full and then written to the link table as a whole record under one
grant, so the sequencer never sees part of a load.

Outbound packets
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Words
     - Contents
   * - 0x8
     - ``SEARCH_RESULT``
     - 3
     - header: slot 27:20, link 19:14, flags 2:0; word 1: peak index 26:16, peak metric 12:0; word 2: metric sum 23:0
   * - 0x9
     - ``TIME_TAG``
     - 4
     - header: slot 27:20, tracking valid 19, lock lost 18 (release 1.1; zero in 1.0), epoch count 15:0; word 1: carrier cycles 31:16, code chips 9:0; word 2: code phase fraction; word 3: carrier phase fraction
   * - 0xA
     - ``READ_DATA``
     - 2 or 9
     - header: request type 27:24, entry valid 8, address 7:0; then one word for a register or a schedule entry, eight for a link record in the order of ``LINK_WRITE``

The flags of ``SEARCH_RESULT`` are:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``detected``
     - The peak passed the detection threshold; tracking runs for the rest of the burst
   * - 1
     - ``short_guard``
     - The guard was shorter than the minimum; no search was made
   * - 2
     - ``invalid_entry``
     - The schedule entry or the link record was not valid; no search was made

With either skip flag set, the peak and sum words are zero. The peak index is the
position of the largest metric in the inverse transform's natural-order output. An
index below 1,024 is a delay of that many samples of the preamble behind the start
of the capture window; an index ``m`` of 1,024 or more is an advance of ``2048 - m``
samples.

The time tag gives the tracking channel's phases latched two core cycles after
the cycle in which ``epoch_strobe`` is sampled high. The latched code phase is the one
that the channel applies to a sample given in that latch cycle, so the delay from a
port sample to its code phase is zero core cycles. The epoch count is the number of
strobes since the core reset, modulo 65,536, counting the one that made the tag, so
the first tag carries 1. The slot is the one that runs in the latch cycle, or in idle
the last one that ran, as in ``STATUS.slot``. Tracking valid is high when the channel
is tracking the burst of the slot named in the header and its lock indicator is set.
Outside tracking the phases are those of the stopped channel. If the burst's last
sample is given in cycle ``X``, the channel stops in cycle ``X+1`` and holds the phases
of that cycle until the next alignment. Tracking valid is low from cycle ``X+2``.
After a core reset the phases read zero until the first alignment. The delay and the
cycles at the burst end were measured at the ports of the release 3.0 RTL
(``make tracking-figures``).

Strobe pulses (release 1.3): a pulse of any width makes exactly one tag, in its first
high cycle, the one in which the strobe is sampled high after it was sampled low at the
edge before. The phases are latched two cycles after that cycle, so the latency does not
change with the width, and the epoch count counts pulses. Two pulses with no low cycle
between them are one pulse. The strobe of the edge before is also kept through a core
reset, because ``clk_core`` runs during it (see Resets): a pulse that is high in the
reset's last cycle makes no tag, even if it lasts beyond the reset, and a pulse that
rises in the first cycle after the reset is tagged with count 1.

Lock lost (release 1.1) is set when this tag's carrier phase cannot safely be
differenced against the previous tag that the processor received. It is set when
any of these happened between the latch cycle of the previous tag stored in the
tag queue and this tag's latch cycle, both included (the latch cycle is the second
core cycle after the one in which the strobe is sampled):

- tracking valid was low in a cycle;
- a dump's lock test failed (``|IP| > 2 |QP|`` false), even while the lock counter
  stayed at or above ``lock_threshold``; the dump counts in the fourth cycle after
  its wrap cycle, the one before its lock count changes;
- a tag was dropped because the tag queue was full.

The bit is also set on the first ``TIME_TAG`` header that enters the outbound FIFO
after the core has seen a fabric reset (a packet cut by the reset is dropped, so this
covers a partly sent tag too), even if no tag was lost. With ``lock_threshold`` at
zero the bit reports tracking gaps, failed dumps and lost tags only. The loss history
and the lost-tag flag are set by a core reset; that cannot be seen at the ports,
because tracking valid stays low long after a core reset. The rule and its timing are
given in the specification (Crosslink receive ranging modem, section Loss of lock). Release 1.0
sends the bit as zero.

``READ_DATA`` returns zeros in its data words when the entry is not valid, and for a
register address that is not defined. For a register, entry valid is one for the
addresses 0x00 to 0x03 and zero otherwise.

Outbound order
~~~~~~~~~~~~~~

Each FIFO holds eight words. The search result and read data queues hold one
packet each. Packets are never interleaved. When more than one packet is waiting at a packet
boundary, a time tag goes first, then a search result, then read data. Packets of one
kind leave in the order in which they were made. The time-tag queue holds four tags.
A tag keeps its place until its last word has entered the outbound FIFO.
A tag that finds it full is dropped, and the epoch count of the next tag shows the
gap. The search result and read data queues stall the sequencer and the parser when
full, and no result or reply is lost.

Read replies
~~~~~~~~~~~~

A read is answered with a fixed latency, counted in ``clk_core`` cycles from the core
edge at which the parser takes the request's header to the edge at which the
``READ_DATA`` header enters the outbound FIFO. It grows only by the waits given below,
for the table, the reply buffer and the outbound path. Core edges are numbered here,
and cycle ``n`` is the core cycle that starts at edge ``n``. The parser asks for the
table in the cycle that starts at the edge that took the header (cycle ``T``). A
``SCHEDULE_WRITE`` or ``LINK_WRITE`` asks for its table in the cycle that starts at the
edge that took its last word.

.. list-table::
   :header-rows: 1

   * - Request
     - Table
     - Cycles with the table granted in cycle ``T``
   * - ``CONFIG_READ``
     - none
     - 3
   * - ``SCHEDULE_READ``
     - schedule
     - 6
   * - ``LINK_READ``
     - link
     - 9

The parser is granted the table in the first cycle, from cycle ``T`` on, in which the
sequencer does not ask for that table and no access is using it, and each cycle of
waiting adds one cycle to the latency. An access uses its table in the cycles after the
one in which it is granted: one cycle for a schedule entry, four for a link record (a
read or a load) and one for the write-back. The sequencer asks for the schedule entry at
each slot start, for the record once the entry has arrived, and for the write-back at
the end of the slot. It keeps asking until it is granted, and it wins a cycle in which
both ask.

A run start is the case that can be seen from the ports. When a ``CONFIG_WRITE`` sets
``run`` while the sequencer is idle, and the parser takes its payload word at edge
``P``, the sequencer asks for the schedule entry in cycle ``P+1`` and uses the table in
cycle ``P+2``. A schedule read taken at edge ``P+1`` or ``P+2`` is therefore granted in
cycle ``P+3``. If the entry is valid, the sequencer asks for the record in cycle
``P+5`` and uses the link table in cycles ``P+6`` to ``P+9``, so a link read taken at an
edge from ``P+5`` to ``P+9`` is granted in cycle ``P+10``.

The parser takes at most one word a cycle, in order. After the last word of a packet it
takes the next word from the edge given below, where ``X`` is the edge that took that
last word and ``G`` the cycle in which the table was granted.

.. list-table::
   :header-rows: 1

   * - Packet
     - Next word taken from edge
   * - ``CONFIG_WRITE``, a header of unknown type, a stray word
     - ``X+1``
   * - ``CONFIG_READ``
     - ``X+2``
   * - ``SCHEDULE_WRITE``
     - ``G+3``
   * - ``SCHEDULE_READ``
     - ``G+5``
   * - ``LINK_WRITE``
     - ``G+6``
   * - ``LINK_READ``
     - ``G+8``

A reply also waits while the reply buffer holds an earlier reply that has not yet
entered the outbound FIFO, and behind the packets that go ahead of it in the outbound
order. The payload words of a ``SCHEDULE_WRITE`` or ``LINK_WRITE`` wait in the same way,
because they share that buffer. While the parser waits for a table or the reply buffer,
it holds the word it has taken and takes no other, so ``link_in`` takes at most eight
words behind it.

Both crossings add a fixed number of edges. A word taken on ``link_in`` at a
``clk_fabric`` edge reaches the parser at the third ``clk_core`` edge after it, and the
parser takes it there if it is free. A word that enters the outbound FIFO at a core edge
is loaded into the ``link_out`` register, and ``link_out_valid`` rises, at the third
``clk_fabric`` edge after it, unless words ahead of it are still in the FIFO or the
register holds a word that is not taken at that edge. Each crossing goes through a
two-stage synchronizer, so in silicon it can take one more edge of the receiving clock
when the two clock edges nearly meet. A simulation without timing does not show that.

For example, a ``SCHEDULE_READ`` taken on ``link_in`` at fabric edge ``F``, with the
parser, the table and the outbound path idle, is taken by the parser at the third core
edge after ``F``, call it ``T``. Its reply enters the FIFO at edge ``T+6``, and
``link_out_valid`` rises at the third fabric edge after edge ``T+6``.

Configuration registers
-----------------------

The configuration registers are triplicated and voted. Their reset value is zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``CONTROL``
     - read, write
     - 0: ``run``; 15:8: ``last_slot``
   * - 0x01
     - ``DETECT``
     - read, write
     - 7:0: ``threshold``
   * - 0x02
     - ``LOOP``
     - read, write
     - 3:0: ``carrier_shift``; 7:4: ``integrator_shift``; 11:8: ``code_shift``; 15:12: ``lock_threshold``
   * - 0x03
     - ``STATUS``
     - read; a write clears the counters (release 1.3)
     - 7:0: ``slot``; 8: ``running``; 23:16: ``packet_errors``; 31:24: ``dropped_tags``

``run`` set to one starts the schedule at slot 0 when the sequencer is idle. The
schedule runs slot 0 to ``last_slot`` and starts again at slot 0. Clearing ``run``
stops the sequencer at the end of the current slot. A write of ``last_slot`` while
running takes effect at the next slot boundary. If the slot that ends is at or beyond
``last_slot``, slot 0 follows. ``STATUS`` counters saturate at 255
and are cleared by the core reset and, from release 1.3, by a write to ``STATUS``
(below). A write to an undefined address is accepted and has no effect, and so is a
write to ``STATUS`` in releases 1.0 to 1.2.

A search is detected when ``peak_metric * 32768 >= threshold * metric_sum``, that is,
when the peak is at least ``threshold / 16`` times the mean metric. A threshold of
zero, the reset value, detects every search.

Clearing the status counters (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``CONFIG_WRITE`` to ``STATUS`` clears ``packet_errors`` and ``dropped_tags`` at the
core edge at which the parser takes its payload word, as every register write takes
effect. Its data word is ignored, and ``slot``, ``running`` and the other registers do
not change. Each event is counted at one core edge, numbered as under Read replies:

.. list-table::
   :header-rows: 1

   * - Event
     - Core edge
   * - Packet error
     - The edge at which the parser takes the word that makes it. An unknown header that cuts an open packet adds two at that edge
   * - Tag dropped at the full queue
     - The third edge after the one that samples its pulse's first high cycle, one edge after the latch
   * - Clear
     - ``P``, the edge at which the parser takes the payload word of the ``CONFIG_WRITE`` to ``STATUS``
   * - ``STATUS`` read
     - The reply holds the counts after edge ``T``, the edge at which the parser takes the ``CONFIG_READ`` header. Each cycle that the read waits for the reply buffer moves ``T`` on by one

At edge ``P`` each counter takes the events of that same edge alone, counted from zero,
so no event is lost: a dropped tag at ``P`` leaves ``dropped_tags`` at 1, and packet
errors at ``P`` would leave ``packet_errors`` at 1 or 2. A packet error cannot fall on
``P`` at the ports, because the parser takes one word an edge and takes the clear's
payload word at ``P``. Events after ``P`` count from there, up to 255.

Events counted at the edges from ``T + 1`` to ``P - 1``, between a ``STATUS`` read and
the clear that follows it, are counted and then cleared, so the processor never sees
them. The parser takes the next word two edges after a ``CONFIG_READ`` header, so a
``CONFIG_WRITE`` sent right behind the read has its payload taken at ``T + 3`` at the
earliest and the window holds at least two edges. With the three words back to back on
``link_in`` at 50 MHz and 133 MHz it holds four or five edges, and each fabric cycle
between the words adds two or three.

Tables
------

Schedule entry
~~~~~~~~~~~~~~

One 32-bit word for each of the 256 slots. Bits not named are stored as written.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``link``
     - Link whose record and code the slot uses
   * - 23:8
     - ``guard``
     - Guard length in core cycles
   * - 31:24
     - ``burst``
     - Burst length in units of 1,024 samples

Link record
~~~~~~~~~~~

Four 64-bit words for each of the 64 links. Bits not named are stored as written.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - 15:0
     - ``capture_offset``
     - Predicted range, as samples from the start of the burst to the start of the capture window
   * - 0
     - 25:16
     - ``code_state``
     - Start state of the second code register (stage 1 in bit 16)
   * - 1
     - 31:0
     - ``doppler``
     - Carrier step, signed, in cycles per core cycle times 2^32
   * - 2
     - 31:0
     - ``doppler_rate``
     - Change of the carrier step, signed, in units of 2^-16 of the step per core cycle
   * - 3
     - 31:0
     - ``carrier_integrator``
     - Carried-over carrier loop integrator
   * - 3
     - 63:32
     - ``code_correction``
     - Carried-over code loop correction

Valid bits
~~~~~~~~~~

Each schedule entry and link record has a valid bit. The core reset clears all of
them, because a reset can cut a record write in half and the SRAMs are not cleared.
A complete ``SCHEDULE_WRITE`` or ``LINK_WRITE`` sets the entry's bit. The sequencer
skips a slot whose entry or record is not valid and reports it with the
``invalid_entry`` flag. A slot whose schedule entry is not valid has no guard, so its
report has ``invalid_entry`` alone and names link 0. A slot whose link record is not
valid also has ``short_guard`` set when its guard is short. A slot whose schedule entry
is not valid ends at once, after its report; one whose link record is not valid keeps
its guard and burst time, and so does a slot with a short guard.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A link load and the sequencer's record read, same link
     - Each holds the table for a whole record. The sequencer sees the record either wholly before or wholly after the load; which one depends on the arrival order and is free
   * - A link load and the slot's write-back, same link
     - The load wins. A load of the slot's link that is written between the grant that reads the record and the grant that writes it back cancels the write-back, so the processor's update is never overwritten. This holds at both ends of the window
   * - A link load of another link during a slot
     - Both take effect; the slot keeps the record it read
   * - A schedule write to the running slot's entry
     - The slot keeps the entry it read; the new one is used when that slot next comes round
   * - A read request and a write to the same entry
     - They are served in arrival order
   * - A read request and the sequencer's access to the same table
     - The sequencer goes first; the read waits as given under Read replies
   * - A time tag and a search result ready in the same cycle
     - The time tag is sent first
   * - An epoch strobe during a search, a guard or in idle
     - A tag is made with tracking valid low
   * - An epoch strobe while the tag queue is full (release 1.1)
     - The tag is dropped, and the next stored tag has lock lost set
   * - A fabric reset while a tag is queued or being sent (release 1.1)
     - A queued tag waits; a tag being sent is dropped. The first tag header written after the reset has lock lost set
   * - An epoch strobe in the cycle after a core reset ends, or during it
     - During the reset no tag is made and the count is cleared; the first strobe after it is tagged with count 1
   * - An epoch strobe pulse that is high in the core reset's last cycle (release 1.3)
     - No tag, however long the pulse lasts after the reset. The next pulse is tagged with count 1
   * - An epoch strobe pulse that rises in the first cycle after a core reset (release 1.3)
     - One tag, with count 1, latched two cycles after that cycle
   * - An epoch strobe pulse of several cycles, or pulses one low cycle apart (release 1.3)
     - One tag per pulse, in its first high cycle
   * - A clear of ``STATUS`` and a dropped tag counted at the same edge (release 1.3)
     - The tag is counted from zero, so ``dropped_tags`` holds 1 after the clear. A packet error cannot fall on the clear's edge
   * - A clear of ``STATUS`` with a counter saturated at 255 (release 1.3)
     - The counter clears as from any other value, and an event at the clear's edge leaves it at 1
   * - A ``STATUS`` read and a clear of ``STATUS`` (release 1.3)
     - They are served in arrival order. A read before the clear shows the counts after its own edge, a read after it the events from the clear's edge on. Events between the two edges are not seen
   * - A clear of ``STATUS`` and a reset (release 1.3)
     - A write whose payload word the parser has not taken when a reset comes is dropped and clears nothing. A core reset clears the counters itself
   * - A sample during a core reset
     - Ignored
   * - ``CONFIG_WRITE`` to ``CONTROL`` while a slot runs
     - ``run`` is read at the slot boundary; the rest as above

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in
its domain. Both clocks are expected to run during a reset. A reset may also be
asserted while the clocks are stopped, as at power-up. Its clear acts at once, and both
clocks must run before it is released.

The core leaves reset at the second ``clk_core`` edge after ``rst_core_n`` rises, so it
first samples ``epoch_strobe`` out of reset at the third. The strobe sampled at the second
edge falls in the reset's last cycle, and from release 1.3 it is kept as the strobe of the
edge before (see Outbound packets). In silicon the synchronizer can take one more
edge when ``rst_core_n`` rises close to a ``clk_core`` edge, and a simulation without
timing does not show that. In test mode the core leaves reset as ``rst_core_n`` rises and
samples the strobe at the next edge.

A core reset alone clears the sequencer, the configuration registers, the valid bits,
the search and tracking state and the time-tag count. It leaves the frame pipeline
running, so ``frame_out`` keeps following ``frame_in``. The core half of each FIFO
stops, and the words in both FIFOs are discarded. The fabric half sees the reset at
the second ``clk_fabric`` edge after ``rst_core_n`` falls, however short the reset is.
Until then it works as before: at the first and second edges a word can still be
taken on ``link_in``, and is discarded with the rest, and ``link_out`` can still offer
the words in the outbound FIFO, so a packet can also start there and be cut. From the
third edge on, ``link_in_ready`` is low until the core has left reset and the inbound
FIFO is empty again, and ``link_out_valid`` is low until a new packet is sent. An
outbound packet that was being sent is cut, and the receiver must discard words up to
the next first word. A reset that ends before the fabric half has seen it has the same
outcome as a longer one.

A fabric reset alone clears the fabric half of both FIFOs. ``link_in_ready`` and
``link_out_valid`` are low during it. The core sees the reset at the second
``clk_core`` edge after ``rst_fabric_n`` falls. Until then it works as before: the
parser still takes a word at the first and second core edges after the fall if the
inbound FIFO holds one and the parser is free, and takes none from the third edge on.
A write whose last word it takes at one of those two edges is carried out. The parser
then drops the packet it had open, the outbound arbiter drops the packet it was
sending if any of its words had entered the FIFO (a packet not yet started stays
queued), and both FIFOs are emptied. Configuration, tables and the running slot are
kept, and packets made while the fabric is in reset wait in the core's queues.

After either reset, the parser discards inbound words up to the next word with
``link_in_first`` high. A word that is offered in the first cycle after a reset ends
is taken if ``link_in_ready`` is high in that cycle, and is treated like any other.

Each domain takes the other's reset only through a two-stage synchronizer on its own
clock, for the assertion as well as the release, so no register of a running domain
sees the other's reset between its clock edges. The half of a FIFO that is in reset
stops, and the running half empties the FIFO by moving its pointer to the other's.
After a core reset the core half of each FIFO restarts only once the core has seen,
through a synchronizer on ``clk_core``, that the fabric half took the reset, so it
never resumes against the fabric half's handshake from before the reset. The fabric
halves need no such wait, because the fabric reset lasts at least one fabric cycle
after its synchronizer and the core takes it within three core edges. Both pointers are cleared only while both domains are in reset. A word is therefore
never changed under a reader that is not in reset. As for the crossings under Read
replies, each edge given here can come one edge later in silicon when the reset
falls close to an edge of the receiving clock.

Test mode
---------

With ``test_mode`` high the reset synchronizers are bypassed, so the reset pins act
directly, and all SRAM enables are held low, so shifting cannot write a table or a
bank. A reset in test mode clears what it clears in functional mode, at once, and
a pulse shorter than a clock period is enough. The one exception is the link: each
FIFO half's control and the ``link_out`` register then follow their own domain's
reset alone, so a core reset does not clear ``link_out_valid``. Packets are still parsed in test mode,
but their table writes leave the SRAMs unchanged. Read requests are answered with the
latency given under Read replies. With ``scan_en`` high all clock gates are open.
Eight scan chains run from
``scan_in[k]`` to ``scan_out[k]``; chain 7 holds the flip-flops clocked by
``clk_fabric`` and chains 0 to 6 those clocked by ``clk_core``.
