Strip concentrator specification
================================

The strip concentrator is the digital core of the tracker readout ASIC. It takes ``LANES`` lanes of raw
silicon-strip samples at two gains, subtracts pedestals and common mode, merges the two gains, finds
clusters and sends one framed record per event on a 32-bit uplink. Configuration arrives in-band on a 16-bit
command stream. The block is one flat hardened level, ``concentrator``, in sky130hd. At ``LANES`` = 6 it holds
twelve SRAM macros and runs at 112 MHz.

Each ASIC reads three ladders of 512 strips. A lane reads one half ladder, four front-end chips of 64 strips,
one strip at both gains per cycle, so an event takes 256 cycles of a lane. The clock is eight times the
14 MS/s rate of the ADC pairs multiplexed onto a lane.

The ports, packets, records and registers are defined in the interface specification. This document defines
the function and the structure behind them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - function
   * - ``concentrator``
     - top level, parameter ``LANES`` (3 to 7, 6 as built), reset control, ``scan_out`` gating
   * - ``lane``
     - one lane: the four units below, its record FIFO, two SRAMs and two clock gates
   * - ``lane_pedestal``
     - input and transport flops, strip count, word A read, pedestal subtraction, hit test
   * - ``lane_common_mode``
     - common-mode sums and count per chip, delay SRAM write, reciprocal and multiply, merge read addresses
   * - ``lane_merge``
     - common-mode subtraction, saturation compare, ratio multiply, gain select, threshold compare
   * - ``lane_cluster``
     - cluster state, running sums, centre-of-gravity divider
   * - ``lane_fifo``
     - record FIFO (16 records of two words) and status queue (four events)
   * - ``event_builder``
     - event numbering, lane alignment, record assembly, CRC, uplink output, read responses
   * - ``command_fifo``
     - 8 x 16-bit asynchronous FIFO from ``cmd_clk`` to ``clk``, port closing and resynchronisation
   * - ``command_decoder``
     - packet parser, registers, SRAM access, response records
   * - ``reset_control``
     - reset sequencing of both domains
   * - ``crc16``
     - CRC-16 of one 32-bit word per cycle
   * - ``sram_512x32``, ``sram_256x32``
     - wrappers of ``sky130_sram_2kbyte_1rw1r_32x512_8`` and ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - ``clock_gate``
     - wrapper of ``sky130_fd_sc_hd__sdlclkp``
   * - ``sync_2ff``, ``reset_sync``
     - two-stage synchroniser, and reset synchroniser with scan bypass

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
     - domain
   * - core
     - ``clk``
     - 8.928 ns (112 MHz)
     - 40 ns
     - lanes, SRAMs, event builder, decoder, read side of the command FIFO
   * - command
     - ``cmd_clk``
     - 50 ns (20 MHz)
     - 40 ns
     - write side of the command FIFO and its port logic

The two clocks are asynchronous. The only data crossing is the command FIFO, whose pointers are Gray coded
and cross through two-stage synchronisers. Reset requests and the port-closed state cross through
two-stage synchronisers as well.

Each clock domain has its own active-low reset pin, ``rst_n`` for the core and ``cmd_rst_n`` for the
command domain. Every reset pin is taken straight from its pin through a ``reset_sync`` in each domain,
which asserts at once and releases after two edges of that domain's clock. Its output is then used as a
synchronous reset. The reset sequence, the effect of each reset alone and the minimum reset length are
defined in the interface specification, section Resets.

Both clocks must run while a reset is applied, because the sequence hands the reset from one domain to
the other.

Two modes are signed off.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
     - notes
   * - ``func``
     - 0
     - 0
     - 112 MHz and 20 MHz
     - normal operation
   * - ``shift``
     - 1
     - 1
     - both 25 MHz
     - every clock gate open through its test enable, reset synchronisers bypassed, every SRAM deselected

Capture is not a signed-off mode. Full scan uses eight chains. Chain 7 holds the command-domain flops and
chains 0 to 6 the core flops, so no chain mixes clocks and none needs a lockup latch. No chain ends on the
first stage of a synchroniser. ``scan_out`` is the AND of the chain's last flop with ``scan_mode``, so it
is constant in ``func``. The scan chains are stitched in the layout. The RTL holds the eight AND gates
with their chain inputs tied low.

Clock gating
~~~~~~~~~~~~

Every register has at most one clock gate between it and the root. Each lane has two branch gates.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - branch
     - enable
     - registers
   * - lane macro branch
     - enable bit, or lane active, or lane not drained, or configuration access pending, or core reset
     - both SRAM clocks, port 0 address and data registers, the port 0 read capture flops, lane
       configuration registers, the ``OVERFLOW`` flag
   * - lane logic branch
     - enable bit, or lane active, or lane not drained, or core reset
     - every other lane register except the record FIFO rows
   * - record FIFO row (16 per lane)
     - logic branch enable and a write to that row
     - the two data words and the tag of one record

The record rows take the logic branch's enable into their own gate, so they sit behind one gate only. The
event builder, the decoder and the command FIFO are not gated. Because a reset is part of every enable, a
synchronous reset always reaches every gated register.

Lane
----

A lane takes one strip per cycle, marked valid, with a flag on the first strip of an event. The strip
index counts valid strips from 0 at the strip marked first. Chip ``c`` (0 to 3) holds strips ``64c`` to
``64c + 63``.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Stage numbers count cycles after a strip is at the lane pins (cycle 0). Taken for a chip's last strip,
they give the latency to the chip's first merged strip, whose merge starts in stage 7.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - stage
     - step
     - unit
   * - 1
     - input flop at the west edge
     - ``lane_pedestal``
   * - 2
     - strip index and word A address register beside the 512x32 port 0 pins
     - ``lane_pedestal``
   * - 3
     - word A read, captured at the macro pins at the end of the cycle
     - ``lane_pedestal``
   * - 4
     - pedestal subtraction and hit test
     - ``lane_pedestal``
   * - 5
     - common-mode accumulation, delay SRAM write
     - ``lane_common_mode``
   * - 6
     - reciprocal of the good-strip count; first merge address registered
     - ``lane_common_mode``
   * - 7, 8
     - common-mode multiply, two stages; merge reads issued (7) and data out of both macros (8)
     - ``lane_common_mode``
   * - 9
     - saturation compare; strip and common mode registered for the crossing to the merge channel
     - ``lane_merge``
   * - 10
     - both common-mode subtractions
     - ``lane_merge``
   * - 11, 12
     - ratio multiply in two stages, threshold products
     - ``lane_merge``
   * - 13
     - gain select and threshold compare: merged strip registered
     - ``lane_merge``
   * - 14
     - cluster decision
     - ``lane_cluster``

The first merged strip of a chip is registered 13 cycles after the chip's last strip is at the lane pins,
against a limit of 14. The common mode is computed in the arrival channel below the macros and used in
the merge channel above them, so one cycle carries it and the captured strip across. The read data of
both macros is captured at the end of stage 8. Every SRAM read is captured in a flop
at the macro's pins with no logic in between, because both macros give read data only after the falling
edge.

Strip input and pedestal subtraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A strip is taken in stage 2 when it is valid and the lane is active, or when it is valid, marked first and
the enable bit sampled with it in stage 1 is set, which activates the lane (interface specification,
section Where requests meet). Other strips are discarded. A strip marked first sets the strip index to 0.
Every other taken strip increments it. A strip whose index would be 256 or more is dropped, and the event
of the lane's next strip marked first carries the overlong flag.

Word A of the strip is read from port 0 of the 512x32 at address ``2s``. Its fields are given in the
interface specification, section Pedestal memory. With ``H`` and ``L`` the raw high- and low-gain samples
(14-bit unsigned) and ``PH`` and ``PL`` the pedestals:

* ``hc = H - PH`` and ``lc = L - PL``, as 15-bit two's complement values.
* The strip is bad when word A's bad flag is set.
* The strip is hit when ``hc > HIT_THRESHOLD``, with the register read as unsigned (0 to 16383) against
  the signed ``hc``.

The hit test uses a threshold in ADC counts, not the strip noise, because the noise is in word B, which is
read only at the merge.

Common mode
~~~~~~~~~~~

For each chip the lane sums ``hc`` and ``lc`` over the strips that are neither bad nor hit and counts
them (``n``, 0 to 64). When the chip's last strip has been added:

* If ``n = 0`` or ``n < MIN_COUNT``, both common-mode values are 0 and the event's low-count flag is set.
  A count of zero never reaches the reciprocal.
* Otherwise ``r = floor((65536 + floor(n/2)) / n)``, which is ``65536/n`` rounded half up (17 bits), and
  each common mode is ``cm = floor((sum * r + 32768) / 65536)`` with floor towards minus infinity. The
  result is a 16-bit two's complement value.

Every taken strip, bad or hit, is written to the delay SRAM with ``hc``, ``lc``, its bad flag and its hit
flag (interface specification, section Delay memory). The delay SRAM is a circular buffer addressed by a
free-running 8-bit write pointer that advances at every taken strip and is not reset by a strip marked
first. The pointer value at each chip's first strip is kept, and the merge of that chip reads 64 words
from it.

A chip is merged only when all its 64 strips arrived in one event. The merge of a chip starts in stage 7
after its last strip, not at a fixed time after the strip marked first, so gaps in ``lane_valid`` delay
it without breaking it. A merge takes 64 cycles and a chip takes at least 64 cycles to arrive, so merges
never overlap. Because unread words are 64 to 127 strips behind the write pointer, they are never
overwritten.

Event ends
~~~~~~~~~~

An event of a lane ends when one of these occurs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - chip 3 complete (strip 255 taken)
     - normal end after the merge of chip 3
   * - strip marked first before strip 255
     - the event ends as truncated; complete chips are merged, the cut chip is not; a new event starts
   * - disable takes effect in an open event
     - the event ends as truncated, as above

The end travels down the merge pipeline behind the last merged strip of the event. When a merge is
running or about to start, the end rides on its last strip. When none is, the end is a token of its own.
The end reaches the record FIFO after the event's last cluster record and pushes the event's status.

Merge
~~~~~

For strip ``j`` of the chip being merged, port 1 of the delay SRAM reads the word at the kept pointer plus
``j``, and port 1 of the 512x32 reads word B at ``2s + 1``. Both addresses are counters of the arrival
logic, registered beside each macro's address pins one cycle before the read. With ``cmh`` and ``cml`` the
chip's common modes, and ``R``, ``SAT`` and ``N`` word B's ratio, saturation point and noise:

* ``hm = hc - cmh`` and ``lm = lc - cml`` (17-bit signed).
* The strip is saturated when ``hc >= SAT`` (``SAT`` unsigned, ``hc`` signed).
* ``ls = floor(lm * R / 64)`` (``R`` is unsigned with six fraction bits).
* The merged value is ``v = ls`` when saturated, else ``v = hm``; a bad strip has ``v = 0``. The value
  is 22-bit two's complement.
* The strip is above seed when ``2v > N * SEED_FACTOR`` and above neighbour when
  ``2v > N * NEIGHBOUR_FACTOR`` (factors in units of 0.5). A bad strip is above neither.

Both gains are computed every cycle and the choice is made last, so the saturation compare never sits in
front of the multiplier. The threshold compares are made on both candidates and then selected.

Clusters
~~~~~~~~

A strip is a member when it is above neighbour or above seed. Strips ``s`` and ``s + 1`` are adjacent
when both are merged in the same event with no strip between them, so a cluster can span two chips but
never a chip that was not merged.

* A member that is adjacent to the open cluster, with the cluster narrower than 63 strips, extends it.
* A member that is not adjacent, or that meets a cluster of 63 strips, closes the open cluster and opens
  a new one. A cluster closed at 63 strips carries the split flag.
* A strip that is not a member closes the open cluster.
* The event's end closes the open cluster after its last strip.

A closed cluster is sent when at least one member was above seed. Its sum ``S`` is the sum of the members'
values, reported as 24 bits and held at ``2^24 - 1`` with the saturated-sum flag when larger. Its centre
of gravity is ``floor(16 * sum(s * v) / S)`` over its members with the exact ``S``, eight integer and four
fraction bits. The low-gain flag is set when any member was saturated.

Only the per-strip state, the running sum and the running moment are closed in one cycle. The moment is
kept about the cluster's last strip as a running sum of partial sums, which needs no multiplier in the
loop. The division follows in a pipelined divider that takes one cluster a cycle, and a cluster closes
at most once a cycle.

Record FIFO and status queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record FIFO holds 16 cluster records, each of two words with the 4-bit event tag of its event. Lanes
are never back-pressured. A cluster that finds the FIFO full is dropped and counted in the event's status.
Each such drop also sets the lane's ``OVERFLOW`` flag (interface specification, section Registers). The
lane sends the drop to the command decoder, which keeps the six flags on the core clock, so a flag is set,
cleared and read whatever the state of the lane's clock gates (section The overflow flag in metal).

The status queue holds the status of four events. Each event reserves an entry when it starts, at its
strip marked first. When no entry is free, the lane drops the whole event, writes none of its records and
pushes no status, and the event builder reports the lane as missing for that event. A reserved entry
guarantees that the end of every event that was started is kept, whatever happens to its clusters.

An event that the event builder dropped is dropped by the lane in the same way, and the entry that it
reserved is released two cycles later, in stage 5 of its strip marked first.

A lane is drained when it is not active, its pipeline holds no strip, cluster or end, and its record FIFO
and status queue are empty.

Enable and configuration
~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset every lane is disabled and inactive. Writing the enable bit takes effect at the lane's
next strip marked first. Clearing it takes effect at the next strip marked first, which is not taken, or
once 1,024 cycles have passed without a valid strip, whichever comes first, and an event still open then
ends as truncated. The 1,024 cycles count from the lane's last valid strip, so a lane that has been idle
that long goes inactive at once. The lane's clocks keep running until it is drained, so its last event
always reaches the event builder.

Enabling a lane clears its control state (strip index, chip state, cluster state, event flags). The
write pointer of the delay SRAM, the record FIFO and the status queue are not cleared. An event still
draining when the lane is enabled again is sent whole.

Configuration reaches port 0 of the 512x32 only while the lane's enable bit is clear and the lane is
drained, so it never meets a strip read and never meets a port 1 read on one address. SRAM accesses and
writes of configuration registers to a lane that is enabled or not drained are dropped and counted, and a
read is answered with an error response.

Event builder
-------------

Event numbering
~~~~~~~~~~~~~~~

Events are numbered by the builder, not by the lanes. A strip marked first that a lane takes in stage 2
joins the current event when it is at the lane pins at most 128 cycles after the strip marked first that
started that event. It starts a new event when it comes 129 or more cycles after, or when its lane has
already joined the current event. Lanes whose strips marked first arrive in the same cycle join the same
event. At each new event the builder's 16-bit trigger number advances, and its 4-bit event tag advances
when the event is queued. Each lane copies the tag at its strip marked first, together with a flag that
tells whether the event was dropped. A lane enabled in the middle of an event therefore labels its first
event with the number that the other lanes use. The first event after a core
reset takes tag 0 and the trigger number held in ``TRIGGER`` (0 after reset).

The builder queues up to four started events, each with its trigger number, tag and lane mask (the enable
bits with which the strips marked first that started it were taken). An event leaves the queue when its
CRC word is formed, while up to three words of its record still wait for the uplink. An event that starts
while the queue is full is dropped whole. The trigger number still advances, so the gap shows in the next
record's header. The tag does not, so the queued events always carry consecutive tags. Every lane that
takes a strip marked first of a dropped event drops the event as well (section Record FIFO and status
queue).

Record assembly
~~~~~~~~~~~~~~~

The builder sends the event at the head of its queue. It sends the header, then cluster records of the
lanes in the mask as they arrive, taking one record at a time from the lanes that have a record of this
event waiting, in round-robin order. No lane waits for another lane's whole event. When every lane in the
mask is closed for the event, the builder sends one status word for each lane in the mask in lane order,
then the word count and the CRC. Read responses are sent only between event records.

A lane is closed for the event in one of these cases, with the tag differences taken modulo 16 (a
difference of 1 to 7 is ahead, 8 to 15 behind).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - status with this event's tag at the queue head, and no record of this tag left
     - the lane's status is sent and popped
   * - record or status at the head with a later tag (lane ahead)
     - empty status with the missing flag; the lane's entries stay for their own event
   * - lane marked absent, with no entry waiting once every other lane closed the event
     - empty status with the missing flag, without waiting for the timeout
   * - no lane still open has shown an entry for 1,024 cycles, whether or not any lane has closed the event
     - empty status with the missing flag for each lane still open, and each is marked absent unless it
       has already taken a strip marked first of a later event

At the ports the timeout counts at the lane pins from the latest strip 255 of the event among the lanes
that closed it, since every lane sends its status a fixed number of cycles after its strip 255. With the
uplink taking words, a lane still open whose strip 255 comes up to 1,024 cycles later is reported, and one
whose strip 255 comes 1,032 or more cycles later, with no cluster record in that time, is missing. Between
these the outcome is not defined, because the other lanes close only once their last records have been
sent.

A lane marked absent stays so until it takes a strip marked first. A dead lane therefore costs one
timeout, and the other lanes keep their full rate. An absent lane is not closed at the start of an event,
because lanes' strips marked first may differ by a few cycles. Records of a lane that were sent before it
was closed as missing stay in the event record.

Records and statuses of an event that has been sent, or of an event behind the one being assembled, are
discarded at once for every lane, whether or not an event is being assembled and whether the lane is open,
closed or outside the mask. A lane that stopped therefore drains once its last event has ended, with no
other event built.

A lane outside the mask is closed from the start of the event. Until every lane in the mask is closed,
its records and statuses with this event's tag are discarded as well. Such entries come from a lane whose
enable bit changed between the lanes' strips marked first, so that it joined an event without being in
its mask. Discarding them keeps its queues from blocking.

CRC
~~~

The CRC-16 uses the CCITT polynomial 0x1021, initial value 0xFFFF, no reflection and no final XOR. Each
32-bit word enters most significant bit first. The CRC covers every word of a record before the CRC word,
the word count included.

Command path
------------

The command FIFO holds eight 16-bit words. Its write side runs on ``cmd_clk``, its read side on ``clk``.
The decoder parses the packets of the interface specification, section Command packets. It waits for a
packet's words without a time limit, because the rules of the command port keep packets whole (interface
specification, section Resets).

Floorplan
---------

The die is a rectangle 1.6 wide to 1 tall. Its core holds the standard cells after scan replacement and
the twelve macros at 55% utilisation, and the die adds a 10 um margin on each side. The die stays within
7 mm2, so it is at most about 3340 by 2090 um. The macros take 2.85 mm2 (683.1 by 416.54 um for each
512x32 and 479.78 by 397.5 um for each 256x32), which leaves at most 0.94 mm2 for standard cells.

Macros are never rotated, because their pins on the top and bottom edges are on met4, which runs
vertically. Every macro is in orientation N, so port 0 data faces the channel below and port 1 data the
channel above. Each macro keeps a 10 um halo.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - region
     - contents
   * - west strip, 200 um
     - lane input flops, lane buses into the channels, port 0 side registers of the west 512x32s
   * - macro rows R1 to R3
     - row ``r`` holds lanes ``2r`` (west) and ``2r + 1`` (east), each as its 512x32 then its 256x32,
       80 um apart
   * - channel C0, below R1
     - arrival logic of lanes 0 and 1
   * - channels C1 and C2, between rows
     - merge and cluster logic of the row below, arrival logic of the row above
   * - channel C3, above R3
     - merge and cluster logic of lanes 4 and 5, north pin logic
   * - gap between the lane pairs, 440 um
     - record FIFO heads, event builder, command decoder
   * - east strip, 156 um, and the south-east corner
     - uplink flops and pin buffers at the south end, command pins at the north end, port 1 side registers
       of the east 256x32s

The six record interfaces meet the event builder in the gap between the lane pairs, so the white space
that the fixed outline leaves is placed there. A gap of 100 um left most of the core's congestion at its
mouths and made the round trip between a FIFO head and the builder the worst path at global route
(-1.094 ns), while an east strip of 495 um stayed almost empty. With the gap at 440 um the placer puts the
builder, the command decoder and five of the six record FIFOs in it, and the worst path is inside a lane
(run record "White space between the lane pairs"). Placement regions were tried for the FIFOs in the east
strip and for the builder in the gap, and both made congestion worse, so the FIFOs and the builder are
left to the placer.

The 66 uplink flops (``up_data``, ``up_valid``, ``skid_data``, ``skid_valid``) are held by a region to
the south-east corner (x 3000 to 3290 um, y 10 to 400 um) through global placement, beside the uplink
pins of both revisions, and the region is removed before legalization so that their enable logic joins
them. Beside the builder, about 1,350 um from the pins, they left the revision after the uplink move
0.04 to 0.07 ns short of its budgets, with the clock tree of a base at 4.1 ns of insertion delay. The
125 MHz grade, which has no such revision, keeps them beside the builder (section The 125 MHz grade).
Lane input flops sit at the west edge. Each output that switches gets a buffer of its own at placement,
so that no port shares its net with logic inside the block.

The core clock enters at the north centre. Its tree reaches the 24 SRAM clock pins and every flop with at
most 4.5 ns of insertion delay and 0.6 ns of skew at the slow corner. Registers on port paths are balanced
to within 0.25 ns of the mean arrival at the slow and fast corners, because port budgets count from that
mean. The power grid has met1 rails, met4 straps between the macros and met5 straps across the whole die,
which reach the macros' met4 supply pins and run out to the west and east edges, where the top level
joins them. Signals use met1 to met4. Static drop is at most 3% per rail at
the slow corner, with 4 mW for each 512x32 and 3 mW for each 256x32.

Decoupling fill
~~~~~~~~~~~~~~~

Every gap in the standard-cell rows takes the kit's decoupling cells, the largest that fits first
(``decap_12``, 8, 6, 4 and 3), and plain fill only where no decap fits, which is a gap of one or two
sites. A one-site fill stands on each side of every tie cell, because a decap beside a tie cell breaks
the nitride poly cut spacing. The decaps are placed before detailed routing, so the router sees them
like any other cell, and later repairs that take their room refill around themselves.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - area (um2)
   * - ``decap_12``
     - 123,281
     - 1,850,990
   * - ``decap_8``
     - 35,258
     - 352,919
   * - ``decap_6``
     - 9,539
     - 71,611
   * - ``decap_4``
     - 13,712
     - 68,626
   * - ``decap_3``
     - 32,544
     - 122,157
   * - all decaps
     - 214,334
     - 2,466,303
   * - ``fill_2`` and ``fill_1``
     - 37,643
     - 63,027

The free row area (rows less cells, taps and spares) is 2,529,330 um2, so the decaps take 97.5% of it
(``make fill-report`` on layout r18). Their leakage at the slow corner is 0.76 uW by the kit's Liberty,
which is small against the block's power (run record "Decap fill and spare cells").

Spare cells
~~~~~~~~~~~

Spare cells let a logic fix found after the base layers are frozen be made in the metal layers alone.
They stand in groups. Each group holds one tie cell (``conb_1``) and 13 cells in the synthesised
netlist's own function mix, at drive 2 where the kit has it:

.. list-table::
   :header-rows: 1

   * - function
     - share of the synthesised cells
     - spares in a group
     - master
   * - flip-flop (the design's scan flop)
     - 23.4%
     - 3
     - ``sdfxtp_1``
   * - NAND
     - 17.5%
     - 2
     - ``nand2_2``
   * - OR-AND-invert
     - 13.5%
     - 1
     - ``o21ai_2``
   * - AND-OR-invert
     - 9.7%
     - 1
     - ``a21oi_2``
   * - inverter
     - 8.1%
     - 1
     - ``inv_2``
   * - NOR
     - 6.8%
     - 1
     - ``nor2_2``
   * - XNOR
     - 3.2%
     - 1
     - ``xnor2_2``
   * - XOR
     - 2.8%
     - 1
     - ``xor2_2``
   * - buffer
     - 0.8% (repair adds about 10,000 more)
     - 1
     - ``buf_4``
   * - two-input multiplexer
     - under 0.1%
     - 1
     - ``mux2_2``

The shares count the 75,884 cells of the synthesised netlist. The remaining 14% (AND-OR, adders, AND,
OR) is built from the listed functions. Every function gets one spare, and the flops and the NANDs
take the rest.

Every spare input is tied low by its group's tie cell through routed metal, so that a metal change can
free it, and every output is open. Spare flops have their clock, data and scan pins tied as well. They
are outside the scan chains and off the clock tree, which every ECO here keeps as it is. A fix that
needs a register joins a spare flop's clock pin to the nearest leaf net of the tree in metal, lists that
flop as an exception to the frozen clock tree with its reason, and must then show with the clock check
that insertion delay, skew and the port register offsets stay within their limits. Names carry the group
and the function, as in ``spare_g07_nand2_1`` and the tie ``spare_g07_tie_0`` with its net
``spare_g07_tie_lo``.

A fix runs from the logic to a group and back to a register. The way back is driven by a spare, and it
must keep the design-wide transition limit of 0.5 ns at the slow corner. With 0.168 fF/um of wire (the
mean of met1 to met4) and 2 fF for the register pin, the spares reach that limit at these lengths
(``make spare-drive``, input transition 0.5 ns):

.. list-table::
   :header-rows: 1

   * - spare
     - load at 0.5 ns
     - wire at 0.5 ns
     - delay over 300 um
     - transition over 300 um
   * - ``inv_2``
     - 67.5 fF
     - 390 um
     - 0.52 ns
     - 0.41 ns
   * - ``nand2_2``
     - 58.5 fF
     - 336 um
     - 0.58 ns
     - 0.46 ns
   * - ``mux2_2``
     - 60.1 fF
     - 346 um
     - 1.07 ns
     - 0.44 ns
   * - ``buf_4``
     - 113.9 fF
     - 666 um
     - 0.54 ns
     - 0.25 ns
   * - ``nor2_2``
     - 25.8 fF
     - 142 um
     - 0.94 ns
     - 0.92 ns
   * - ``a21oi_2``, ``o21ai_2``, ``xor2_2``
     - 23.3 to 23.4 fF
     - 127 um
     - 1.01 to 1.04 ns
     - 0.98 to 1.02 ns
   * - ``xnor2_2``
     - 21.1 fF
     - 114 um
     - 1.06 ns
     - 1.05 ns

So every register must lie within 300 um of a group's centre, counted along the axes as wires run
(52 fF with the pin). The inverter, NAND, multiplexer and buffer then drive the way back alone, in 0.52
to 1.07 ns, and the weaker gates drive it through the group's inverter or buffer, about 0.55 ns more.
A fix of one gate and a buffer thus costs a path about 1.6 ns of the 8.928 ns period.

Groups are placed after global placement. A first 56 follow the logic (k-medians over every placed logic
cell, so that each region gets groups in proportion to the cells it holds), each edge strip that holds
logic gets one at its cells' median, and more are added until every register lies within 280 um of a
group. The 20 um left over covers legalisation. No group stands in the 80 um gap between a lane's two
macros, where the macros' pins crowd the routing. In a trial layout with groups there, one net in such
a gap took a 2 mm detour and broke the transition limit at sign-off. A site there moves to the channel at the nearer end of the gap, and the groups at both ends
cover the gap's registers. A site inside a macro or its halo moves to the nearest place outside macros,
halos and lane gaps that still reaches the register the group was added for (``spare_move_macro_sites``),
since the legalizer, left to itself, put groups g61 and g66 of releases 1.1 and 1.2 into the gaps of
lanes 0 and 3. The floorplan check measures the rule on the placed layout, with each group's full mix and
ties, refuses a layout with one group removed, and refuses a group with a cell in a lane gap unless
``spare_gap_exceptions`` lists it with its reason. The list is empty.

On the base of release 1.5 there are 72 groups (994 spare cells), and the farthest register lies 270.2 um from its group on
the placed layout (``make check-floorplan``). On layout r18 of release 1.1 there were 71 groups (994 spare
cells, 1% of the placed cells), the farthest register 271.6 um from its group on the placed layout and
274.1 um on the final one. Groups and logic cells by region on r18 (``make handoff``, spare list):

.. list-table::
   :header-rows: 1

   * - region
     - logic cells
     - share
     - groups
     - share
   * - gap between the lane pairs (event builder, command domain, FIFO heads)
     - 34,625
     - 34.0%
     - 20
     - 28.2%
   * - lane 0 channels
     - 12,901
     - 12.7%
     - 10
     - 14.1%
   * - lane 1 channels
     - 12,549
     - 12.3%
     - 8
     - 11.3%
   * - lane 2 channels
     - 14,055
     - 13.8%
     - 8
     - 11.3%
   * - lane 3 channels
     - 11,940
     - 11.7%
     - 9
     - 12.7%
   * - lane 4 channels
     - 8,428
     - 8.3%
     - 6
     - 8.5%
   * - lane 5 channels
     - 7,022
     - 6.9%
     - 8
     - 11.3%
   * - west strip
     - 326
     - 0.3%
     - 1
     - 1.4%
   * - east strip
     - 83
     - 0.1%
     - 1
     - 1.4%

A lane's region is its macro row between the lane pair's outer edges, down to the middle of the channel
below and up to the middle of the channel above (all of C0 for lanes 0 and 1, all of C3 for lanes 4 and
5).

Revision after the uplink move
------------------------------

The top level later moves the uplink serializer beside its pads. The revision that follows the move
differs from the base only in the uplink pins and the port budgets, and is made by a script on the
base's routed layout, so the netlist function, the clock tree and the outline stay as they are.

.. list-table::
   :header-rows: 1

   * - item
     - base revision
     - revision after the move
   * - uplink pins
     - southern 300 um of the east edge
     - eastern third of the south edge
   * - uplink input and output delay
     - 4.91 ns (55%)
     - 5.8 ns (65%)
   * - lane input delay
     - 4.02 ns (45%)
     - 4.5 ns (50.4%)

With 5.8 ns outside, an uplink path keeps 8.928 - 5.8 - 0.27 = 2.86 ns inside the block, from the
mean clock arrival to the pin. Clock to output of the uplink flop takes about 0.85 ns at the slow corner,
which leaves about 2 ns for the few hundred um from the flops in the south-east corner to the new pins,
so those nets need buffers but no new register stage. The new pins stand where the top level has them,
as the revision's pin list (``doc/pins_eco.csv``) gives them. The base is closed at nearly the move's budgets
already, because its own constraints use 50% and 65% (the lane figure is 36 ps short of 4.5 ns), so the
move only buffers, resizes and moves cells on the uplink's nets, keeping 0.1 ns of setup on them for
sign-off's extraction of the long wires. No clock cell is added, moved or resized, no clock wire is
changed, no spare cell is used or moved, and at most 2,000 cells are added or moved. Decaps and fill are
taken out while the uplink's cells are repaired and come back, with their names, wherever no new or moved
cell stands. The clock's met1 wires block placement while the changed cells are legalized, so that no
changed cell needs a clock wire moved to reach its pins.

Metal-only changes
------------------

A later logic fix is made in the metal layers of a copy of a routed revision. The change names spare
cells by group and function, frees their inputs from the tie net, joins them to the design's nets and
moves the driven pins. Only the changed nets, the tie nets that lose a pin among them, are routed again.
No cell is placed, moved or sized, and the decaps and fill stay as they are, so every base layer is
unchanged. The stage stops when a cell differs from the start, or when the router's DRC or antenna
check finds a fault; a fault that needs a diode or a moved cell cannot be mended in metal.

The sign-off command's frozen check with every base layer kept must pass on the result, as must the
rest of the sign-off for a revision that ships. The stage was tried on a scratch copy of the base
(run record "Metal-only change trial").

Changes after RTL freeze
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - release
     - change
     - request and reason
   * - 1.2
     - lane register ``STATUS`` gains bit 3, ``OVERFLOW`` (interface specification, section Registers)
     - change request "the lane overflow flag": the system's slow control must see that a lane lost
       clusters without parsing the uplink, including clusters lost while the uplink is held. Made in metal
       on both revisions of release 1.1 (section The overflow flag in metal).
   * - 1.3
     - a read response that waits for the event builder is kept through a command reset alone and sent
       (interface specification, section Resets). Before, the command-path reset cleared it.
     - the testbench run ``+test=reset_cmd`` failed at the 125 MHz grade (8.0 ns) in
       ``signoff run signoff/concentrator_125.toml --only lock,design,bench``. The ``cmd_rst_n`` pulse at
       offset 2, falling 17 ns after the edge meant for the last word of the cut ``CONTROL`` write, reached
       the decoder while the response to the ``CONTROL`` read sent before that write waited behind an event
       record. That read was never answered, and every later response was matched to the request before
       it (11 errors). On the release 1.2 RTL the simulator lost a ``CONTROL`` read response in the same
       way at ``+period_ns=10`` (offset 3), so the fault depends on where the event records fall and not
       on the grade. With the change, the twelve runs pass at 8.0 ns and at 8.928 ns.
   * - 1.4
     - a strip marked first sees a clearing ``ENABLE`` write from the same edge as a setting one, and the
       lane mask holds the enable bits that the starting strips were taken with (interface specification,
       section Where requests meet). Stale records and statuses are discarded in every state (section
       Record assembly). The timeout marks no lane absent that has taken a strip marked first of a later
       event. A request sent to the lanes completes through a command reset alone (interface
       specification, section Sequence).
     - each was a case in which the design broke a rule of the interface specification or of this
       document: a lane in the mask that had not taken its strip, a stopped lane that never drained while
       no event was built, a live lane marked absent that lost its data of the next event, and a read
       executed but never answered.

No release changed anything else. Record formats, the other registers, ports, budgets and latencies
are those of release 1.1. From release 1.4 on, every release lays out each revision anew from ``rtl/``:
the base, the revision after the uplink move made from it by its ECO stages, and the 125 MHz grade, with
the pins of release 1.1 and of the move. The layouts of releases 1.1 to 1.3 are built at commit 69e388e
(``make signoff-1.1``, ``make signoff-1.2`` and ``make signoff`` there), and those of release 1.4 at commit
f1b221a.

The overflow flag in metal
--------------------------

Release 1.2 added ``OVERFLOW`` in the metal layers of release 1.1's routed layouts r18 and e3 (run record
"Overflow flag in metal"). From release 1.4 the flag is in the RTL of every layout. The change script
(``flag.mk``, ``flow/overflow_flag.tcl``, ``flow/patch_place.py`` and the kept placements in
``flow/plans``) stays in the tree outside the build, and runs at commit 69e388e (``make flag``).

The flags are kept in the command decoder, on the core clock, which is never gated:

* one flag for each lane, next state ``not reset and (drop or (flag and keep))``, the drop being the
  AND of the record FIFO's write request and full count, which the lane sends as ``cluster_dropped``;
* ``overflow_keep``, for each lane, the NAND of the lane's request (``cfg_request``) and the decode of a
  ``CONTROL`` write on the access bus, registered once, so that it is low at stage 0 of the write, the
  edge at which the lane writes ``CONTROL``;
* ``status_read``, the decode of a ``STATUS`` read on the access bus, registered each cycle, and the
  answer flag, the flag of the lane that the lane code selects, at stage 2, with ``status_read``; in the
  cycle after, it sets bit 3 of the answer register, in the cycle in which the lane's answer arrives.

The access bus and the lane code hold from a request to the end of the access, and the decoder sends no
request while it waits for a lane (assertion ``access_bus_held``), so the edges of the interface
specification are unchanged. The flags sit in the decoder, beside the record FIFOs in the middle of the
core, because a flag in the lane needs three long ways (run record "Overflow flag in metal").

The 125 MHz grade
-----------------

Release 1.3 adds a speed grade of the base revision at a core clock of 125 MHz (8.0 ns), for front-end
ADC pairs at 15.625 MS/s. The core clock stays eight times the sample rate, so every figure counted in
cycles is unchanged, and the grade is a drop-in for the base's slot: the same outline (3301.42 by
2072.64 um), the base's pins at the base's places, and the base's port budgets as shares of the new
period.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - base revision
     - 125 MHz grade
   * - core clock ``clk``
     - 8.928 ns
     - 8.0 ns
   * - lane input budget (45%)
     - 4.018 ns
     - 3.6 ns
   * - uplink budget in and out (55%)
     - 4.910 ns
     - 4.4 ns

``cmd_clk``, scan shift, the uncertainties, corners and every other limit are the base's. The grade is
built in its own folder from its own constraints (``constraints/grade_125/func.sdc``, named by
``flow/grade_125.tcl``, read after ``flow/settings.tcl``). From release 1.4 the base is built by the same
flow and settings, which came from closing the grade, except that the grade has no region for its
uplink flops: it has no revision after the uplink move, its uplink budgets passed with the flops beside
the builder, and with the region one register of its final layout lay 381 um from every spare group.
The settings that came from the grade:

* Pins are taken from ``flow/plans/pins_base.txt``, the signal pins of release 1.1's base layout, because
  the pin placer places them by the netlist, which differs.
* Each SRAM clock pin gets a clock buffer of its own before the tree is built, which the tree builder
  balances as a register sink with the buffer's delay as insertion delay. After the tree, a pin more
  than 0.1 ns off the mean arrival of its clock gate's registers is hung again, through its buffer, on
  the trunk net of its branch that brings it nearest (``flow/sram_clocks.tcl``), unless that gives the
  pin more than 0.35 ns of slew at the trim, the transition limit of 0.5 ns less the routed margin. The
  tree builder alone spread these pins over 0.65 ns on the grade's placement (run record "The 125 MHz
  grade"), and trunk drivers 1.4 mm away gave an SRAM clock pin 0.543 ns of slew (run record "Release
  1.5: the enable edge of an idle lane").
* A spare site inside a macro or its halo moves to the nearest place outside macros, halos and lane
  gaps within reach of its register, so that no group is legalized into a lane gap.
* The last timing of each stage reads the extraction that the sign-off command uses (run record "Timing
  correlation of the 125 MHz grade"); repair still reads the router's own.
* Timing repair keeps 0.1 ns of hold margin, and repair on global routes a 30% margin on slew and
  capacitance.

Every path met 8.0 ns at placement on the RTL of release 1.2 with the command fix, so no unit was
retimed for the grade.
