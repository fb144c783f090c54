Strip concentrator interface
============================

This document defines what is seen at the ports of ``concentrator`` and in its registers and memories,
fully enough to verify the block from. ``LANES`` is 6 as built. Numbers are hexadecimal where they start
with ``0x``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 56

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 8.928 ns
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``cmd_clk``
     - in
     -
     - command clock, 50 ns, asynchronous to ``clk``
   * - ``cmd_rst_n``
     - in
     - async
     - command reset, active low
   * - ``lane_high[LANES*14-1:0]``
     - in
     - ``clk``
     - high-gain sample of each lane, lane ``n`` on bits ``[14n+13:14n]``
   * - ``lane_low[LANES*14-1:0]``
     - in
     - ``clk``
     - low-gain sample of each lane, same packing
   * - ``lane_valid[LANES-1:0]``
     - in
     - ``clk``
     - strip present on lane ``n``
   * - ``lane_first[LANES-1:0]``
     - in
     - ``clk``
     - strip is the first of an event; read only with ``lane_valid``
   * - ``up_data[31:0]``
     - out
     - ``clk``
     - uplink word
   * - ``up_valid``
     - out
     - ``clk``
     - uplink word present
   * - ``up_ready``
     - in
     - ``clk``
     - uplink word accepted
   * - ``cmd_data[15:0]``
     - in
     - ``cmd_clk``
     - command word
   * - ``cmd_valid``
     - in
     - ``cmd_clk``
     - command word present
   * - ``cmd_ready``
     - out
     - ``cmd_clk``
     - command word accepted
   * - ``scan_mode``
     - in
     - static
     - 1 in the shift mode
   * - ``scan_en``
     - in
     - static
     - 1 in the shift mode
   * - ``scan_in[7:0]``
     - in
     - both
     - scan chain inputs, chain 7 on ``cmd_clk``
   * - ``scan_out[7:0]``
     - out
     - both
     - scan chain outputs, 0 while ``scan_mode`` is 0

All inputs are sampled and all outputs are driven on the rising edge of their clock. ``up_data``,
``up_valid`` and ``cmd_ready`` come straight from flops.

The lanes have no back-pressure. A lane takes a strip in every cycle in which its ``lane_valid`` is high.

The uplink and the command port are valid/ready. A word moves in a cycle in which both valid and ready are
high. A raised valid holds its data until the word is accepted. ``up_valid`` does not wait for
``up_ready``, and ``up_ready`` may fall at any time.

Port budgets in ``func`` are 45% of the ``clk`` period for lane inputs, 55% for the uplink in both
directions and 40% of the ``cmd_clk`` period for the command port. In ``shift`` every port has 20 ns.

Uplink records
--------------

The uplink carries records. Every record ends with a word count and a CRC word. The first word's top
four bits give the record type.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - record
     - first word
     - words
   * - event
     - ``0xA``
     - header, cluster records, one status word per lane in the mask, word count, CRC
   * - read response
     - ``0xB``
     - header, data, word count, CRC

Event header
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - 0xA
   * - 27:21
     - lane mask: the enable bits with which the strips marked first that started the event were taken
       (section Where requests meet), bit ``21 + n`` for lane ``n``
   * - 20:16
     - 0
   * - 15:0
     - trigger number

Cluster record
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31:29
     - lane
   * - 0
     - 28:21
     - first strip (0 to 255 in the half ladder)
   * - 0
     - 20:15
     - width in strips (1 to 63)
   * - 0
     - 14:3
     - centre of gravity, eight integer and four fraction bits
   * - 0
     - 2
     - saturated sum: the sum was held at 0xFFFFFF
   * - 0
     - 1
     - split: the cluster was closed at 63 strips
   * - 0
     - 0
     - low gain: a member strip used the low gain
   * - 1
     - 31:29
     - lane
   * - 1
     - 28:24
     - 0
   * - 1
     - 23:0
     - sum of the members' merged values

Within one lane the records of an event come in strip order. Records of different lanes are interleaved
in the order in which they become available, which is not defined.

Status word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:29
     - lane
   * - 28
     - dropped: at least one cluster was dropped because the record FIFO was full
   * - 27
     - low count: a chip had ``n = 0`` or ``n < MIN_COUNT`` good, non-hit strips (specification, section
       Common mode)
   * - 26
     - overlong: the lane dropped strips beyond 256 before this event started
   * - 25
     - truncated: the event ended before strip 255, and the cut chip was not merged
   * - 24
     - missing: the lane's status for this event did not come. The word then holds only the lane, this flag
       and the event tag, and every other field is 0. Records of the lane sent before it stay in the record.
   * - 23:20
     - event tag
   * - 19:16
     - 0
   * - 15:8
     - clusters dropped, held at 255
   * - 7:0
     - cluster records sent, held at 255

Trailer
~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - count
     - 31:28
     - 0xE
   * - count
     - 15:0
     - number of words in the record, header and both trailer words included
   * - CRC
     - 31:28
     - 0xF
   * - CRC
     - 15:0
     - CRC-16 over every earlier word of the record

Bits 27:16 of both trailer words are 0. The CRC uses polynomial 0x1021 with initial value 0xFFFF, no
reflection and no final XOR, and takes each 32-bit word most significant bit first.

At the rated occupancy of 12 clusters per lane per event, an event record is 1 + 144 + 6 + 2 = 153 words.

Read response
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - header
     - 31:28
     - 0xB
   * - header
     - 27:24
     - opcode of the request (3 or 5)
   * - header
     - 23:21
     - lane code of the request
   * - header
     - 20
     - error: the request was refused, data is 0
   * - header
     - 8:0
     - address of the request
   * - data
     - 31:0
     - register value in bits 15:0, or the SRAM word

The response is four words long, so its count word holds 4. A response is sent only between event
records. When an event record and a response are both ready, the response goes first.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With back-to-back events at rated occupancy on every lane and ``up_ready`` always high, event trailers
follow one another every 256 cycles on average. Single gaps vary by a few cycles with the position of the
last clusters of each event, and the mean over an event train is at most 257 cycles. With the uplink idle and the
event's header already sent, the record of a cluster whose last member is strip ``j`` of its chip (0 to 62)
starts on ``up_data`` at most ``40 + j`` cycles after that chip's last strip is at the lane pins, because
strip ``j`` is merged ``13 + j`` cycles after it.

Command packets
---------------

A packet is a header word followed by its data words.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:12
     - opcode
   * - 11:9
     - lane code: a lane number below ``LANES``, or 7 for every lane (writes only)
   * - 8:0
     - address

.. list-table::
   :header-rows: 1
   :widths: 10 26 14 50

   * - opcode
     - request
     - data words
     - action
   * - 1
     - trigger load
     - 1
     - the data word becomes the trigger number of the next event; lane code and address are ignored
   * - 2
     - register write
     - 1
     - writes a register (section Registers)
   * - 3
     - register read
     - 0
     - answers with a read response
   * - 4
     - pedestal write
     - 2
     - writes the pedestal SRAM word at the address; the first data word is bits 15:0, the second 31:16
   * - 5
     - pedestal read
     - 0
     - answers with a read response holding the pedestal SRAM word
   * - other
     - none
     - 0
     - the header is discarded and counted in ``COMMAND_ERRORS``

A lane register or pedestal request with a lane code of ``LANES`` to 6 is refused. A lane register or
pedestal read with lane code 7 is refused. A refused request is counted in ``COMMAND_ERRORS``. A refused
write is discarded, and a refused read is answered with the error bit set.

Registers
---------

Registers are 16 bits wide. Address bit 8 selects the global registers, where the lane code is ignored.
Unlisted addresses read as 0 and ignore writes. Read-only registers ignore writes.

Lane registers (address bit 8 clear, lane code selects the lane):

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 12 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CONTROL``
     - rw
     - 0
     - bit 0 ``ENABLE``
   * - 0x01
     - ``HIT_THRESHOLD``
     - rw, idle
     - 200
     - bits 13:0, in ADC counts of the high gain
   * - 0x02
     - ``MIN_COUNT``
     - rw, idle
     - 16
     - bits 6:0, least number of good, non-hit strips of a chip for a common mode
   * - 0x03
     - ``FACTORS``
     - rw, idle
     - 0x060A
     - bits 4:0 ``SEED_FACTOR``, bits 12:8 ``NEIGHBOUR_FACTOR``, in units of 0.5
   * - 0x04
     - ``STATUS``
     - ro
     - 0x0002
     - bit 0 active, bit 1 drained, bit 2 absent (marked by the event builder), bit 3 ``OVERFLOW``
   * - 0x05
     - ``ACCESS_DROPS``
     - ro
     - 0
     - refused configuration accesses to this lane, held at 0xFFFF

"Idle" registers and the pedestal SRAM accept a write only while the lane's ``ENABLE`` is 0 and the lane
is drained. Otherwise the write is discarded and ``ACCESS_DROPS`` counts it. A pedestal read to a lane that
is enabled or not drained is refused with the error bit and counted. Register reads are always answered.
A write with lane code 7 is applied to each lane as if sent to it alone.

``OVERFLOW`` (``STATUS`` bit 3) tells the slow control that a lane lost clusters without parsing the uplink.
It keeps every drop made while the uplink is held, and a ``STATUS`` read made then is answered once the
uplink takes words again, ahead of any event record not yet begun (section Read response). It is set in the
cycle in which the lane drops a cluster because its record FIFO is full: each drop that a status word counts
in its ``clusters dropped`` field sets it, also once that count is held at 255. It stays set until a write
to the lane's ``CONTROL`` (any data; a write with lane code 7 clears it in every lane) or a core reset.
``cmd_rst_n`` alone keeps it. It reads as the other ``STATUS`` bits do, whether the lane is enabled or not
and drained or not.

Edges below are rising edges of ``clk``, counted from the edge at which the command decoder takes the
packet's last word from the command FIFO (the header of a read, the data word of a write), which is edge 3
or 4 after the ``cmd_clk`` edge at which that word is taken at the port (section Trigger load timing).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - step
     - edge
   * - a ``STATUS`` read samples bits 0, 1, 3 (active, drained, ``OVERFLOW``) as they stand after
     - 3
   * - a ``CONTROL`` write takes effect: ``ENABLE`` written, ``OVERFLOW`` cleared
     - 2

A drop takes effect at the edge at which the lane counts the cluster as dropped, and the flag is 1 after
that edge.

Global registers (address bit 8 set):

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 12 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x100
     - ``TRIGGER``
     - rw
     - 0
     - trigger number of the next event; a write acts as a trigger load
   * - 0x101
     - ``COMMAND_ERRORS``
     - ro
     - 0
     - discarded headers and requests refused for their lane code, held at 0xFFFF. A request refused by a
       lane that is enabled or not drained counts only in that lane's ``ACCESS_DROPS``.
   * - 0x102
     - ``EVENTS_DROPPED``
     - ro
     - 0
     - events dropped because four events were waiting, held at 0xFFFF
   * - 0x103
     - ``LANE_COUNT``
     - ro
     - ``LANES``
     - number of lanes

Memories
--------

While ``scan_mode`` is 1, both ports of every SRAM are deselected, so nothing is written to them and the
contents survive the shift mode. A pedestal write executed in that time is lost, a pedestal read answers
with undefined data, and strips taken in that time give undefined records.

Pedestal memory
~~~~~~~~~~~~~~~

Each lane has a 512-word pedestal SRAM with two words for strip ``s``.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - A, at ``2s``
     - 13:0
     - high-gain pedestal ``PH``
   * - A
     - 27:14
     - low-gain pedestal ``PL``
   * - A
     - 28
     - bad strip
   * - A
     - 31:29
     - unused
   * - B, at ``2s + 1``
     - 10:0
     - gain ratio ``R``, unsigned with six fraction bits
   * - B
     - 24:11
     - saturation point ``SAT`` of the pedestal-subtracted high gain
   * - B
     - 31:25
     - noise ``N``, in ADC counts of the high gain

The contents survive every reset and are undefined after power-up. The arithmetic that uses them is given
in the specification, sections Strip input and pedestal subtraction, Common mode and Merge.

Delay memory
~~~~~~~~~~~~

Each lane's 256-word delay SRAM holds one corrected strip a word: ``hc`` in bits 14:0, ``lc`` in bits
29:15, the bad flag in bit 30 and the hit flag in bit 31. It is internal and cannot be read from the ports.

Events and lanes
----------------

Every enabled lane is expected to see a strip marked first at the start of each event, at most 128 cycles
after the one that started the event (specification, section Event numbering). The outcomes of other
cases are these.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - strip marked first before strip 255 (spurious first)
     - the lane's current event ends as truncated; the strip starts a new event, which is also a new event
       for the other lanes when this lane had already joined the current one
   * - no strip marked first (missing first)
     - strips beyond 255 are dropped and the lane's next event is overlong; the lane is missing from every
       event that it did not join
   * - lane enabled during an event
     - the lane joins at its next strip marked first, with the event number that the other lanes use
   * - lane silent
     - the lane is missing from the event after the 1,024-cycle timeout (specification, section Record
       assembly), and from later events as soon as the other lanes closed them, until it takes a strip
       marked first
   * - record FIFO full
     - the cluster is dropped and counted; the event's status is kept
   * - four events already waiting in a lane
     - the lane drops the new event whole and is missing from it
   * - four events already waiting in the event builder
     - the event is dropped whole, by the builder and by every lane that takes its strip marked first; its
       trigger number is skipped, but its event tag is not, so the tags of sent events stay consecutive
   * - enable bit changed between the lanes' strips marked first of one event
     - a lane outside the event's mask has no status word in its record, and any records and status that it
       has for that event or an earlier one are discarded

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - requests
     - outcome
   * - both ports of a pedestal SRAM on one address
     - cannot occur: port 0 reads word A (even) while port 1 reads word B (odd), and configuration uses
       port 0 only while the lane is drained
   * - both ports of a delay SRAM on one address
     - cannot occur: the merge reads 64 to 127 words behind the write pointer
   * - a configuration access and strip traffic on port 0
     - cannot occur: the access is refused unless the lane is disabled and drained
   * - an ``ENABLE`` write and a strip marked first
     - a strip marked first at the lane pins at edge 2 of the write (section Registers) sees the value from
       before the write, and one at edge 3 the new value, for setting and for clearing alike
   * - a trigger load and an event start in the same cycle
     - the started event takes the old number; the loaded number goes to the event after it
   * - records of several lanes ready in one cycle
     - round robin, starting after the lane served last
   * - a read response and an event record both ready
     - the response goes first
   * - a status push and a status pop on one lane in the same cycle
     - both take effect
   * - a broadcast write with some lanes running
     - written to each disabled, drained lane; refused and counted in each other
   * - a dropped cluster and a clearing ``CONTROL`` write at one edge
     - ``OVERFLOW`` is set after that edge, so no drop goes unseen
   * - a dropped cluster and a ``STATUS`` read
     - a drop at edge 3 of the read or before is read as 1; one at edge 4 or later is seen by the next read
   * - a ``STATUS`` read and a clearing write on one lane
     - cannot meet: the decoder executes one packet at a time, so a read after the write reads the flag
       cleared, unless a cluster dropped after edge 2 of the write
   * - a core reset and a dropped cluster
     - the reset wins: ``OVERFLOW`` is 0 after it

Trigger load timing
~~~~~~~~~~~~~~~~~~~

The cycle of a trigger load and that of an event start are fixed at the ports as follows. Edges are rising
edges of ``clk``, counted from the ``cmd_clk`` edge at which the load's data word is taken (``cmd_valid``
and ``cmd_ready`` high). Edge 1 is the first ``clk`` edge after it, edge 0 the last one at or before it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - edge
   * - write pointer taken by the first stage of its synchroniser
     - 1, or 2 when edge 1 comes too soon after the ``cmd_clk`` edge
   * - write pointer in the second stage
     - 2 or 3
   * - data word read by the decoder
     - 3 or 4
   * - load takes effect, ``TRIGGER`` holds the loaded number
     - 4 or 5

The load therefore takes effect at edge 4 or 5 at every phase of the two clocks. This needs the decoder to
be waiting for the data word, as it is when the header was taken at an earlier ``cmd_clk`` edge and every
earlier packet has been executed (a read once its response has been sent), and a ``cmd_clk`` period of more
than three ``clk`` periods, which the periods of section Ports give.

An event starts at the fourth edge after the edge at which the strip marked first that starts it is at the
lane pins. An event that starts at the load's edge takes the old number, and the next event to start takes
the loaded one. Counted at the pins, a strip marked first at edge 0 or 1 can therefore meet the load. An
event whose strip is at edge -1 or before starts before the load takes effect, and one at edge 2 or later
starts after it.

Resets
------

Either reset empties the command FIFO and clears the decoder's packet state. A core reset also resets the
lanes, the event builder and every register. SRAM contents survive every reset.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - ``rst_n`` alone
     - ``cmd_rst_n`` alone
   * - ``cmd_ready``
     - low, then resynchronisation
     - low, then resynchronisation
   * - command FIFO, decoder packet state
     - cleared
     - cleared
   * - request already sent to the lanes
     - cleared
     - completes (section Sequence)
   * - registers and counters
     - reset values
     - kept
   * - lanes
     - disabled, pipelines and FIFOs cleared
     - unaffected
   * - event builder, ``up_valid``
     - cleared, ``up_valid`` low from the cycle the core reset takes effect
     - unaffected; a response handed to it is still sent
   * - SRAM contents
     - kept
     - kept

Sequence
~~~~~~~~

Each reset pin feeds a reset synchroniser in each clock domain. The synchronisers assert at once and
release after two edges of their clock. A reset then proceeds in this order:

#. The command side closes the port at its next ``cmd_clk`` edge: ``cmd_ready`` falls there, and no
   later word is accepted.
#. The core side sees the closed port through a two-stage synchroniser and then enters reset. A core
   reset takes effect in the core only now, so no command word is accepted while the logic behind the port
   is in reset.
#. The command side sees the core side's reset through a two-stage synchroniser and clears its write
   pointer.
#. When the pin rises, the core side leaves reset after two ``clk`` edges and one more for its reset flop.
#. The command side sees that release through its synchroniser and only then releases the write pointer
   and opens the port.

The core side is therefore in reset before the write pointer can move, and it leaves reset while that
pointer is still held, so no pointer ever jumps under a running reader.

A command word accepted at or before the edge that closes the port has passed the port. A packet that
such a word completes may be executed before the core side enters reset, or be discarded with the FIFO;
which of the two happens depends on the phase of the clocks and is not defined. A packet whose last word
was not accepted by then is never executed.

Under ``cmd_rst_n`` alone, a request that the decoder has sent to the lanes before the core side enters
reset completes as it would without the reset, so a write is written (or refused and counted) and a read
is answered. A read whose response is ready by then is answered as well. Such a response waits for the
uplink like any other, also behind an event record. Every other packet not yet executed is discarded with
the FIFO, so each read is either executed and answered, or discarded with no effect. A core reset clears
an access in progress and every response that has not been sent.

After the port opens, ``cmd_ready`` is high but the port discards words until ``cmd_valid`` has been low
for 16 consecutive ``cmd_clk`` cycles. A source that was in the middle of a packet when the reset came,
and did not see the reset, therefore has the rest of that packet discarded instead of taken as new
commands. A source must leave ``cmd_valid`` low for 16 ``cmd_clk`` cycles from the edge at which
``cmd_ready`` rises before its first packet, and must never leave it low for 16 cycles or more inside a
packet.

Minimum length
~~~~~~~~~~~~~~

With ``Tc`` = 50 ns and ``Tk`` = 8.928 ns, the worst case from the falling pin to the cleared write pointer
is:

.. list-table::
   :header-rows: 1

   * - step
     - worst case
   * - port closed at the next ``cmd_clk`` edge
     - ``Tc``
   * - closed state through the core synchroniser, three edges at most
     - ``3 Tk``
   * - core reset flop
     - ``Tk``
   * - core reset through the command synchroniser, three edges at most
     - ``3 Tc``
   * - write pointer cleared
     - ``Tc``
   * - total
     - ``5 Tc + 4 Tk`` = 286 ns

The core side needs its reset in effect for at least two ``clk`` cycles, because a gated branch opens one
cycle after its enable rises. It enters reset at most ``Tc + 4 Tk`` (86 ns) after the falling pin, so a
reset of the minimum length below keeps it in reset for at least 79 ``clk`` cycles. The minimum length of
each reset, alone or with the other, is set at 16 ``cmd_clk`` cycles (800 ns), which covers the sequence
with a margin of 2.8. A shorter pulse is outside this specification.

After the pin rises, the port opens within ``3 Tc`` of the core side's release, and at most
``5 Tc + 3 Tk`` after the rising pin.

Change history
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - release
     - change
   * - 1.2
     - ``STATUS`` bit 3, ``OVERFLOW``, set by each cluster dropped for a full record FIFO and cleared by a
       write to ``CONTROL``, on the change request "the lane overflow flag": the slow control must see that
       a lane lost clusters without parsing the uplink, including clusters lost while the uplink is held.
       Nothing else changed.

   * - 1.3
     - A read response that is ready but not yet taken by the event builder is answered through a command
       reset alone (section Resets). Before, the command-path reset dropped it, and every later response came
       one behind. Found by the ``reset_cmd`` testbench run at a core period of 8.0 ns. The 125 MHz grade
       runs the core clock at 8.0 ns, and every latency counted in cycles is unchanged.

   * - 1.4
     - A strip marked first sees a clearing ``ENABLE`` write from the same edge as a setting one, and the
       lane mask holds the enable bits with which the strips marked first that started the event were taken
       (section Where requests meet). Records and statuses of an event already sent are discarded in every
       state, so a lane that stopped drains with no other event built. The timeout marks no lane absent
       that has taken a strip marked first of a later event. A request sent to the lanes completes through
       a command reset alone (section Sequence). In each case the design broke a rule of this document.
