======================
Chipata-LRO interface
======================

``lro_top`` takes segment descriptors from the parser on ``seg_*`` and sends
gather elements to the DMA queues on ``dma_*``. Software reaches it through the
register ring. Inside, each ``lro_slice`` takes descriptors from the spine
against credits and offers beats to the spine against grants. Everything in
this document is seen at these ports.

In the cycle rules below, edge c is a rising edge of the port's clock and cycle
c is the period that follows it. A flop loaded at edge c shows its value in
cycle c.

Ports
=====

lro_top
-------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 1.25 ns (10 ns in ``shift``)
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     - core reset, active low
   * - ``ring_clk``
     - 1
     - in
     -
     - ring clock, 5.0 ns (10 ns in ``shift``), asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - asynchronous
     - ring reset, active low
   * - ``seg_valid``
     - 1
     - in
     - ``clk``
     - a descriptor is offered
   * - ``seg_ready``
     - 1
     - out
     - ``clk``
     - the engine takes the offered descriptor, driven from a flop
   * - ``seg_desc``
     - 128
     - in
     - ``clk``
     - segment descriptor
   * - ``dma_valid``
     - 1
     - out
     - ``clk``
     - a beat is offered
   * - ``dma_ready``
     - 1
     - in
     - ``clk``
     - the DMA queues take the offered beat
   * - ``dma_data``
     - 256
     - out
     - ``clk``
     - two gather elements, element 0 in bits [127:0]
   * - ``ring_in``
     - 16
     - in
     - ``ring_clk``
     - ring words into the top node
   * - ``ring_out``
     - 16
     - out
     - ``ring_clk``
     - ring words after slice 7
   * - ``scan_en``
     - 1
     - in
     - static
     - scan shift enable and clock-gate test enable, 0 in ``func``
   * - ``test_mode``
     - 1
     - in
     - static
     - resets taken directly from the pins, 0 in ``func``
   * - ``scan_in``
     - 104
     - in
     - ``shift``
     - scan chain inputs (``TOP_SCAN_CHAINS``), unread in RTL
   * - ``scan_out``
     - 104
     - out
     - ``shift``
     - scan chain outputs, 0 in RTL

lro_slice
---------

Every slice input is captured by a flop in the slice and every slice output
comes from a flop in the slice. The spine does the same on its side.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - core reset, active low, synchronized by the top
   * - ``ring_clk``
     - 1
     - in
     -
     - ring clock
   * - ``ring_rst_n``
     - 1
     - in
     - ``ring_clk``
     - ring reset, active low, synchronized by the top
   * - ``seg_valid``
     - 1
     - in
     - ``clk``
     - one descriptor in this cycle
   * - ``seg_desc``
     - 128
     - in
     - ``clk``
     - segment descriptor, valid with ``seg_valid``
   * - ``seg_credit``
     - 1
     - out
     - ``clk``
     - one credit returned in this cycle
   * - ``agg_valid``
     - 1
     - out
     - ``clk``
     - the output register holds a beat
   * - ``agg_data``
     - 256
     - out
     - ``clk``
     - the beat, laid out as ``dma_data``
   * - ``agg_ready``
     - 1
     - in
     - ``clk``
     - grant from the spine's grant flop
   * - ``ring_in``
     - 16
     - in
     - ``ring_clk``
     - ring words from the previous node
   * - ``ring_out``
     - 16
     - out
     - ``ring_clk``
     - ring words to the next node
   * - ``scan_en``
     - 1
     - in
     - static
     - as at the top
   * - ``test_mode``
     - 1
     - in
     - static
     - as at the top
   * - ``scan_in``
     - 12
     - in
     - ``shift``
     - scan chain inputs (``SLICE_SCAN_CHAINS``), unread in RTL
   * - ``scan_out``
     - 12
     - out
     - ``shift``
     - scan chain outputs, 0 in RTL

Data formats
============

Segment descriptor
------------------

``seg_desc`` has the same layout at the top and at the slice.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - bits
     - field
     - meaning
   * - [15:0]
     - C
     - connection ID
   * - [47:16]
     - seq
     - TCP sequence number of the first payload byte
   * - [63:48]
     - len
     - payload length in bytes
   * - [111:64]
     - address
     - buffer address [47:0]
   * - [119:112]
     - flags
     - bit 112 PSH, bit 113 FIN, the others passed through
   * - [127:120]
     - reserved
     - ignored and not stored

Gather element
--------------

A gather element is 128 bits. Element 0 is ``dma_data[127:0]`` and element 1
is ``dma_data[255:128]``. It keeps the four 32-bit words of the scatter-gather
descriptor in "AXI DMA SG Mode: Principles and Practice", section 2.3 (next
descriptor pointer, buffer address, bytes to transfer, control and status),
with the first word reused for the connection ID and the upper address bits.
Each element describes one segment's buffer.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - word
     - bits
     - content
   * - 0
     - [31:0]
     - [15:0] connection ID, [31:16] buffer address [47:32]
   * - 1
     - [63:32]
     - buffer address [31:0]
   * - 2
     - [95:64]
     - [15:0] byte count (segment length), [31:16] zero
   * - 3
     - [127:96]
     - control and status, below

.. list-table:: Control and status word (word 3)
   :header-rows: 1
   :widths: 14 16 70

   * - bits
     - name
     - meaning
   * - 0
     - Complete
     - the element is present
   * - 1
     - SOB
     - first element of an aggregate
   * - 2
     - EOB
     - last element of an aggregate
   * - 7:3
     -
     - zero
   * - 11:8
     - reason
     - reason code of the builder job
   * - 15:12
     -
     - zero
   * - 23:16
     - flags
     - segment flags, see below
   * - 30:24
     -
     - zero
   * - 31
     - Last
     - last element of its builder job

An empty element (Complete = 0) is all zeros. Every element of a builder job
carries the job's reason. Only the element with Last = 1 carries a flags byte.
For a window flush it is the OR of the flags bytes of every segment merged into
that window, and the other elements carry 0. A lone element carries its own
segment's flags byte and has SOB, EOB and Last all set. A duplicate PSH or FIN
segment that completes its window's range leaves its flags on its own lone
element, not on the flush.

Reason codes
------------

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - code
     - kind
     - meaning
   * - 1
     - flush
     - timeout
   * - 2
     - flush
     - PSH range end complete
   * - 3
     - flush
     - FIN range end complete
   * - 4
     - flush
     - all 32 slots filled, with no complete PSH or FIN range
   * - 5
     - flush
     - slide, a later segment lay at or beyond the range end
   * - 6
     - flush
     - closed ahead of a lone segment of the same connection
   * - 7
     - flush
     - closed because a misaligned segment was bound to it
   * - 8
     - lone
     - behind the window base, or behind the expected sequence
   * - 9
     - lone
     - irregular length
   * - 10
     - lone
     - flow-cache set has no way for the connection
   * - 11
     - lone
     - duplicate, the slot was already filled
   * - 12
     - lone
     - misaligned, the offset is not a whole number of segment sizes
   * - 13
     - lone
     - bound to a window that was already flushed
   * - 14
     - lone
     - slice disabled (CTRL.enable = 0)

Codes 0 and 15 are not used.

Beat packing
------------

An aggregate is a run of consecutive filled slots of a window flush, or one
lone element. Every aggregate starts in element 0 of a new beat. The elements
of a run are packed two per beat in slot order, and a run of odd length ends
with element 1 empty. A lone element is element 0 of its own beat with element
1 empty. A beat therefore never holds elements of two aggregates, and a beat
ends an aggregate when one of its elements has EOB set. A flush whose bitmap is
empty sends no beat and is not seen at the ports.

Order on dma_*
--------------

* The beats from the one with SOB to the one with EOB of one aggregate are
  contiguous on ``dma_*``. No beat of another aggregate lies between them.
* For each connection, elements leave in the order in which its slice's
  builder queued them. The builder queues the flush of a closed window ahead
  of the lone element that closed it, and the flush completed by a duplicate
  PSH or FIN segment ahead of that segment's lone element.
* Within a connection, the elements of one flush leave in sequence order, a
  flush never leaves ahead of an earlier flush, a segment accepted before
  another and lying wholly before it leaves first (duplicates of reason 11
  exempt), and a lone element of reason 9, 10, 12 or 13 leaves after every
  segment accepted before it.
* Every descriptor accepted on ``seg_*`` produces exactly one element with
  Complete = 1 on ``dma_*`` (merged, lone or duplicate), after some delay,
  unless ``rst_n`` intervenes.
* The order between connections is free.

Handshakes
==========

Parser input
------------

A descriptor is transferred in each cycle in which ``seg_valid`` and
``seg_ready`` are both high. ``seg_ready`` comes from a flop and does not
depend on ``seg_valid`` or ``seg_desc`` in the same cycle, and it may be high
while ``seg_valid`` is low. The input holds a head register and a skid
register, and ``seg_ready`` falls in the cycle after the skid register fills.
The top dispatches accepted descriptors in arrival order. A descriptor whose
slice holds no credit waits at the head and stops the input behind it,
whatever the slice of the following descriptors.

A slice has 16 window IDs and keeps at most 12 windows open, fewer while
lone elements wait in its builder. A segment that needs a 13th window
waits in S3 until a flush or a timeout returns an ID, and the slice's FIFO,
its credits and then ``seg_ready`` back up behind it (the stall for windows).
A single connection streaming in order needs one or two windows and does not
see this stall.

DMA output
----------

A beat is transferred in each cycle in which ``dma_valid`` and ``dma_ready``
are both high. Once ``dma_valid`` is high, it stays high and ``dma_data`` stays
unchanged until the beat is transferred, unless ``rst_n`` is asserted.
``dma_ready`` is registered inside the top, so it may change in any cycle
without a combinational path to the outputs.

When several slices are backlogged, the merge chain gives each busy column an
equal share of the beats and each busy slice of a column an equal share of its
column's beats, changing source only at aggregate ends. While both slices of
a column are backlogged, their beat counts on ``dma_*`` differ by at most 20
beats, one maximum aggregate of 16 beats plus four. ``dma_*`` carries a beat
in every cycle in which ``dma_ready`` is high and two or more columns hold
beats. With only one column busy and both its slices backlogged, it carries at
least 0.99 beat per cycle, since a column changes owner without an idle
cycle. Release 1.1 hands a column over more slowly, so there it is about 0.79
beat per cycle with aggregates of one to four beats, and ``dma_*`` can idle
while a column sends an aggregate at one beat in three.

Slice segment and credit
------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - rule
     - statement
   * - C1
     - The spine drives ``seg_valid`` high for one cycle per descriptor, with
       ``seg_desc`` valid in that cycle. Descriptors may come in consecutive
       cycles.
   * - C2
     - The slice takes every descriptor and never refuses one. It holds up to
       eight in its FIFO behind the input flop.
   * - C3
     - Counting the eight credits given after reset, the number of cycles with
       ``seg_valid`` high never exceeds the number of earlier cycles with
       ``seg_credit`` high. The top's credit loop makes the gap between a
       credit and the descriptor that uses it at least five cycles.
   * - C4
     - ``seg_credit`` is high for exactly one cycle for each descriptor that S1
       takes from the FIFO. With the FIFO empty and no stall, a descriptor with
       ``seg_valid`` high in cycle c is captured at edge c + 1, taken by S1 at
       edge c + 2, and gives ``seg_credit`` high in cycle c + 2.
   * - C5
     - After ``rst_n`` ends, the slice clears its flow cache (64 cycles) and
       waits for its configuration to arrive from the ring side. Two cycles
       after the later of the two it drives ``seg_credit`` high in eight
       consecutive cycles. It returns no credit before that.
   * - C6
     - The slice takes descriptors into S1 in the order they arrived. S1 takes
       none while a flow-cache write is pending (one or two cycles per
       write), or while S3 holds a segment for lack of window IDs.

Slice aggregate and grant
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - rule
     - statement
   * - G1
     - ``agg_valid`` and ``agg_data`` come from the slice output register,
       which holds a beat (``agg_valid`` = 1) or nothing. ``agg_data`` has no
       meaning while ``agg_valid`` is 0, and it keeps the previous beat.
   * - G2
     - The slice registers ``agg_ready`` (``grant_q``). If ``agg_ready`` is
       high in cycle c, the content of the output register in cycle c + 1 is
       transferred. The spine captures ``{agg_valid, agg_data}`` at edge c + 2
       and counts a beat only if ``agg_valid`` was 1. In cycle c + 2 the
       register holds the next beat or ``agg_valid`` is 0.
   * - G3
     - If ``agg_ready`` is low in cycle c and the output register holds a beat
       in cycle c + 1, it holds the same beat in cycle c + 2. An empty register
       may load the next beat at any edge, so the spine can take ``agg_valid``
       as a request. A grant to a slice with nothing to send is harmless.
   * - G4
     - Grants in consecutive cycles move one beat per cycle. Beats leave in
       the order the builder formed them.
   * - G5
     - The spine grants at most one slice of a column per cycle, and only when
       the column's three-entry buffer has room for the new beat and for one
       beat per earlier grant not yet captured.
   * - G6
     - One slice owns a column at a time, and only its grants fill the
       column's buffer. A beat ends an aggregate when either element has EOB
       or element 0 is empty. The column changes owner only at the end of the
       owner's aggregate, or when the owner has no grant in flight and no
       aggregate open.
   * - G7
     - A grant to the old owner that is in flight when the column changes
       owner fetches the first beat of that slice's next aggregate. The spine
       holds this beat aside and sends it ahead of the slice's next grants
       when the slice owns the column again, so the slice sees no difference.

Register ring
=============

Packet format
-------------

A packet is a header word followed by a data word in the next ring cycle.

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [15]
     - marker
     - 1
   * - [14:13]
     - op
     - 0 write request, 1 read request, 2 write response, 3 read response
   * - [12:8]
     - hop
     - nodes still to pass before the target
   * - [7:0]
     - address
     - register address in the target node

The data word carries the value to write, the value read, or the written value
echoed. A read request's data word is not used and should be 0. A word with
bit 15 set that does not follow a header is a header, and the word after a
header is its data word whatever its value. Any other word is idle. The ring
driver sends 0x0000 when it has no packet, and a node passes every idle word
on as 0x0000.

Node behaviour
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - rule
     - statement
   * - N1
     - Every node captures ``ring_in`` in a flop and drives ``ring_out`` from
       a flop, and delays every word by two ``ring_clk`` cycles. The delay
       from ``ring_in`` to ``ring_out`` of the top is 18 cycles through the
       nine nodes.
   * - N2
     - A request with hop not 0 leaves the node with hop - 1 and its data word
       unchanged.
   * - N3
     - A request with hop 0 is executed by the node and leaves as a response
       (op + 2) with hop 0 and the same address. A write response echoes the
       written data. A read response carries the register value, or 0 for an
       unused address.
   * - N4
     - Responses pass every node unchanged.
   * - N5
     - No node inserts, removes or reorders packets, so the packets leave
       ``ring_out`` in the order they entered ``ring_in``. Because every
       response carries hop 0, software matches responses to requests by this
       order.
   * - N6
     - A request with hop 9 or more passes every node and leaves ``ring_out``
       with hop reduced by 9.

.. list-table:: Hop numbers
   :header-rows: 1
   :widths: 20 80

   * - hop
     - node
   * - 0
     - top node
   * - 1 to 8
     - slices 0, 4, 1, 5, 2, 6, 3, 7 in that order
   * - 9 to 31
     - none

Registers
=========

Every register is 16 bits. Writes to a read-only register, to a counter or to
an unused address are ignored, and the node still answers with a write
response that echoes the data. Reads of unused addresses return 0. Unused bits
of a register read as 0.

Slice node
----------

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 16 48

   * - addr
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - CTRL
     - rw
     - 0x0001
     - bit 0 enable. With enable 0 every segment goes out alone (reason 14,
       or 8 when it lies behind its window base or the expected sequence
       number).
   * - 0x01
     - TIMEOUT
     - rw
     - 0x0100
     - window timeout in ticks of 32 ``clk`` cycles, 0 acts as 1
   * - 0x02
     - SEG_SIZE
     - rw
     - 0x05B4
     - segment size in bytes, 257 to 65535 (reset 1460)
   * - 0x03
     - SEG_RECIP
     - rw
     - 0x2CE4
     - ceil(2^24 / SEG_SIZE), written by software (reset 11492)
   * - 0x0F
     - SNAP
     - w, r
     - 0x0000
     - a write of any value starts a counter snapshot, a read gives bit 0
       busy
   * - 0x10, 0x11
     - SEGMENTS
     - r
     - 0
     - descriptors taken by S1
   * - 0x12, 0x13
     - LONE
     - r
     - 0
     - lone elements, reasons 8 to 14, duplicates included
   * - 0x14, 0x15
     - FLUSHES
     - r
     - 0
     - window flushes of reasons 1 to 7 that queue a builder job (two in one
       cycle count in consecutive cycles). A flush of an empty bitmap queues
       no job and is not counted. Release 1.1 counted it too
   * - 0x16, 0x17
     - DUPLICATES
     - r
     - 0
     - lone elements of reason 11
   * - 0x18, 0x19
     - STALL_WINDOW
     - r
     - 0
     - cycles in which S3 holds a segment for lack of window IDs
   * - 0x1A, 0x1B
     - STALL_FLOW
     - r
     - 0
     - cycles in which the FIFO head waits, the flow cache is clear, S3 is
       not holding and a flow-cache write is pending

Top node
--------

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 16 48

   * - addr
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ID
     - r
     - 0x4C52
     - fixed identifier
   * - 0x0F
     - SNAP
     - w, r
     - 0x0000
     - as in the slice node
   * - 0x10, 0x11
     - ACCEPTED
     - r
     - 0
     - descriptors accepted on ``seg_*``
   * - 0x12, 0x13
     - BEATS
     - r
     - 0
     - beats sent on ``dma_*``
   * - 0x14, 0x15
     - INPUT_STALLS
     - r
     - 0
     - cycles with ``seg_valid`` high and ``seg_ready`` low
   * - 0x16, 0x17
     - OUTPUT_STALLS
     - r
     - 0
     - cycles with ``dma_valid`` high and ``dma_ready`` low

Counters
--------

Counters are 32 bits, count in the ``clk`` domain, wrap at 2^32 and are
cleared by ``rst_n``. The low half is at the even address and the high half at
the odd one. A counter register returns the value of the last snapshot, not
the live count. A write to SNAP sets busy. The ``clk`` side then copies every
counter of the node in one cycle, and the ring side loads the copies into the
counter registers in one ring cycle and clears busy. Both halves of a counter,
and all counters of a node, therefore come from the same ``clk`` cycle. A
write to SNAP while busy starts another snapshot after the current one, and
busy stays set until that one has been copied. A read of SNAP in the packet
right behind the write returns busy 1, and busy clears within 8 ``ring_clk``
cycles of the write, or of the end of the snapshot ahead of it.

Events reach their counters some cycles after the port cycle they count. At
the top, ACCEPTED and INPUT_STALLS count two cycles after the cycle at
``seg_*``, and BEATS and OUTPUT_STALLS four cycles after the cycle at
``dma_*``, because those events pass through registers in columns 2 and 1 on
their way to the west end. The slice events are registered twice before they
are counted, so LONE, FLUSHES and DUPLICATES count three cycles after the S6
decision. A snapshot requested after the
traffic has stopped for these few cycles therefore holds every event.

After ``rst_n`` rises, the top counters count port cycles from the 8th ``clk``
edge on, so INPUT_STALLS includes the cycle before ``seg_ready`` rises.

Configuration
-------------

A read of CTRL, TIMEOUT, SEG_SIZE or SEG_RECIP returns the ring-side value at
once. The slice uses its ``clk``-domain copy, which is loaded by a transfer of
all four registers. A transfer starts on every write to one of them, at the
end of ``ring_rst_n``, and when ``rst_n`` ends. A write made during a transfer
starts another one after it, so the copy ends with the last values written. A
written value is in the ``clk`` copy at most 12 ``ring_clk`` cycles after the
write reaches its node. A segment uses the copy present when it passes each
stage, so a change can reach some stages of a segment in flight before others.
Software therefore changes SEG_SIZE and SEG_RECIP only while the slice is
disabled and its windows have timed out. A change made with windows open keeps the rule that every
descriptor gives one element, but not merging or sequence order. Sizes outside
257 to 65535, or a SEG_RECIP that does not match SEG_SIZE, are not supported.

Reset at the ports
==================

``rst_n`` resets every ``clk``-domain flop of the top and the slices.
``ring_rst_n`` resets every ``ring_clk``-domain flop. Either can be asserted
alone, in any cycle. ``rst_n`` is held low for at least 8 ``clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - port
     - while its domain is in reset
     - after the reset ends
   * - ``seg_ready``
     - 0 from the 5th ``clk`` edge after ``rst_n`` falls
     - rises at the 9th ``clk`` edge after ``rst_n`` rises. Descriptors
       accepted before the slices give credits wait in the top.
   * - ``dma_valid``
     - 0 from the 5th ``clk`` edge after ``rst_n`` falls. Beats in flight are
       discarded, and an aggregate cut by the reset is not completed.
     - rises with the first beat formed after the reset
   * - ``ring_in``
     - ignored. Words that reach a node in reset are dropped.
     - words at the 1st to 4th ``ring_clk`` edges after ``ring_rst_n``
       rises are dropped, and every packet from the 5th edge on is handled
   * - ``ring_out``
     - 0x0000 from the 5th ``ring_clk`` edge after ``ring_rst_n`` falls
     - carries the packets handled
   * - slice ``seg_credit``
     - 0, from at most two cycles after the slice's ``rst_n`` port falls
     - eight credits once the flow cache is clear and the configuration has
       landed (rule C5)
   * - slice ``agg_valid``
     - 0, from at most two cycles after the slice's ``rst_n`` port falls
     - as in rule G3
   * - slice ``seg_valid``
     - ignored (the spine sends nothing, its counters being 0)
     - taken against credits

The slice ports see ``rst_n`` through a reset chain of each column, which
enters the reset after the top logic of that column and leaves it before, so
the top ignores a ``seg_credit`` or ``agg_valid`` that a slice still sends
after its reset has started. The slices leave ``ring_rst_n`` two ``ring_clk``
edges after the top node.

A reset by ``rst_n`` alone keeps the ring working and the ring registers,
including the snapshot values, unchanged. After it ends, the configuration is
reloaded, and no slice returns credits until the reload has landed, which waits
for ``ring_rst_n`` if that is asserted. A reset by ``ring_rst_n`` alone returns
the ring registers to their reset values and the snapshot values to 0, and
drops packets on the ring. The ``clk`` side keeps working on its old
configuration copy until the transfer that follows the end of ``ring_rst_n``
brings the reset values. An access in the first cycles after a reset ends meets
the port still held by the synchronizer. A descriptor offered on ``seg_*``
waits for ``seg_ready``, and a packet on ``ring_in`` before the 5th edge is
dropped.

Collisions and order
====================

Input dispatch
--------------

Descriptors leave the top input path in arrival order, whatever their slices.
A head descriptor for a slice without credit stops every descriptor behind it.
Between slices nothing else is ordered.

One flow-cache set
------------------

* When two new connections of one set arrive in consecutive cycles, the
  second sees the way taken by the first, because the pending flow-cache
  writes are laid over the row it uses.
* A new connection takes the lowest invalid way, else evicts the lowest valid
  way without a window. An evicted connection's next segment starts a new
  window at its own sequence number.
* When all four ways hold windows, the segment goes out alone (reason 10),
  and no entry changes.
* Flow-cache writes are made in the order S3 decided them, and S1 takes no
  descriptor while one is pending. A write takes one cycle when the macro
  still holds the row of its set from the last read, as it does for one
  connection streaming alone, and two cycles otherwise.

One window
----------

* Segments of one connection in consecutive cycles are each decided in S3
  after every decision of the segments ahead of them, and merged in S6 on a
  word that includes their merges. The outcome is that of the window rules of
  the specification applied in arrival order.
* Of two segments for one slot, the first merges and the second goes out
  alone (reason 11).
* A segment bound to a window that S6 has flushed but S3 has not yet
  released goes out alone (reason 13). S3 takes a release only in a cycle
  without an executing segment, so in a steady stream a retransmission
  shortly after a PSH, FIN or full flush can leave with reason 13 rather
  than 8.
* When a PSH or FIN segment is bound after a later segment of its window, the
  range end is the later of the two ends. A second PSH or FIN segment in a
  window leaves the range end unchanged.
* A duplicate PSH or FIN segment (its slot already filled) still sets the
  range end when none is set. It leaves alone (reason 11). If the range is
  then complete, the window is flushed (reason 2 or 3) first, carrying only
  the flags of its merged segments, and the duplicate's lone element follows
  with its own flags.
* A segment attaches to its connection's window only when it lies behind both
  the window limit and the base plus 32 segment sizes. Otherwise the window
  slides (reason 5), even when a misaligned segment and a later PSH segment
  have moved the limit beyond the 32 slots.
* A segment has S3 ahead of a timeout token. The token uses S3 only in a
  cycle without a segment or with a held one, and does nothing if a binding
  has cleared the expired flag. Its flush includes every segment bound before
  it, and segments after it open a new window.
* A window that meets a close and a flush condition in the same cycle is
  flushed once, because S6 flushes a window at most once per allocation.
* While fewer than five of the 16 window IDs are free, S1 to S3 stall until
  IDs return. This is the stall for windows described under the parser
  input.

One slot bank
-------------

The S6 slot write has priority on its bank, and the builder reads the other
bank in that cycle and the remaining slot in a later one. This delays a beat
and changes neither order nor content. Every lone element sits in slot 0 and
so in bank 0, and a stream of lone elements leaves a slice at half an element
per cycle. A slot is never written
while the builder still has to read it, because a window ID is reused only
after the builder has sent its elements.

Builder queue
-------------

S6 queues up to two jobs per cycle, the flush of the closed window first. A
flush of an empty bitmap queues no job. The queue has one entry per window ID
and every job holds its own ID, so the queue never overflows. Window exhaustion stalls the input instead. The builder takes
jobs in queue order.

Output merge chain
------------------

* An aggregate's beats are never interleaved with those of another aggregate,
  because the column grant, each merge stage and the output register hold
  their choice from a beat that starts an aggregate to the beat that ends it.
* With both inputs busy, stage k passes about k beats of the upstream bus
  for each beat of its own column, switching only at aggregate ends, so each
  column gets a quarter of the beats.
* The column grant counts every captured beat in a balance between its two
  slices. At an aggregate end it passes to the waiting slice when that slice
  has had no more beats than the owner, and a slice that stops requesting
  loses what it was owed. The shares of two backlogged slices differ by at
  most 20 beats (section "DMA output").
* The order between slices is free. The beats of one slice keep their order.

Ring and registers
------------------

* The ring is one path with no merging, so packets never contend and keep
  their order. Requests to one node are executed in the order they arrive, so
  a read after a write to the same register returns the written value.
* A configuration write during a transfer is followed by another transfer.
* A write to SNAP while a snapshot is busy starts one more snapshot after
  it.
* A counter event that reaches its counter in the cycle of a snapshot copy
  appears in that snapshot or the next one.

32-window derivative
====================

Release 2.0, the derivative with 32 windows a slice, keeps every port name,
clock, mode, data format, handshake and register of this document. Its slice
module is ``lro_slice_w32``, and its top module keeps the name ``lro_top``.
The widths of the scan ports and the number of windows behind the stall for
windows are the only differences at the ports.

.. list-table:: Scan ports of the derivative
   :header-rows: 1
   :widths: 26 18 14 42

   * - module
     - port
     - width
     - parameter
   * - ``lro_top``
     - ``scan_in``, ``scan_out``
     - 112
     - ``TOP_SCAN_CHAINS`` = 8 + 8 x 13
   * - ``lro_slice_w32``
     - ``scan_in``, ``scan_out``
     - 13
     - ``SLICE_SCAN_CHAINS``

Chain n uses bit n of ``scan_in`` and ``scan_out``. Each chain holds flops of
one clock only.

.. list-table:: Scan chains of the derivative by clock
   :header-rows: 1
   :widths: 26 44 30

   * - module
     - chains
     - clock
   * - ``lro_slice_w32``
     - 0 to 11
     - ``clk``
   * - ``lro_slice_w32``
     - 12
     - ``ring_clk``
   * - ``lro_top``
     - 0 to 6, and 8 + 13 s to 8 + 13 s + 11 for slice s
     - ``clk``
   * - ``lro_top``
     - 7, and 8 + 13 s + 12 for slice s
     - ``ring_clk``

A slice of the derivative has 32 window IDs and keeps at most 28 windows
open. S1 to S3 stall while fewer than five of the 32 IDs are free, and a
segment that needs a 29th window waits in S3 until a flush or a timeout
returns an ID (the stall for windows, described under the parser input).
