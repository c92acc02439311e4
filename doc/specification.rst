==========================
Chipata-LRO specification
==========================

Chipata-LRO is the large receive offload engine of the storage DPU. It takes
one 128-bit TCP segment descriptor per cycle from the packet parser, hashes the
connection to one of eight identical slices, merges the segments of each
connection into aggregates in sequence order, and sends the aggregates to the
host DMA queues as 16-byte gather elements, two per 256-bit beat. It is built
in ASAP7 at 800 MHz on two levels. The top, ``lro_top``, holds the input path,
the dispatch spine, the output merge chain and the first register-ring node.
The slice, ``lro_slice``, is hardened once and placed eight times. Port lists,
bit maps, registers and the outcome of every collision at the ports are given
in the interface document. This document describes release 1.2, which has
16 windows a slice. The chapter "32-window derivative" gives the differences
of release 2.0, a derivative with 32 windows a slice.

Design
======

Sizes
-----

The sizing parameter is ``NUM_WINDOWS`` in ``lro_pkg``, the number of
reassembly windows per slice. It is 16, chosen from the trial synthesis
described under sizes and margins. The other sizes follow from it or are
fixed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - quantity
     - value
     - note
   * - slices
     - 8
     - one per hash value
   * - windows per slice
     - 16
     - ``NUM_WINDOWS``
   * - windows open at once per slice
     - 12
     - ``NUM_WINDOWS`` less the reserve of four kept free after a binding
   * - slots per window
     - 32
     - one segment per slot
   * - slot banks per slice
     - 2
     - ``NUM_BANKS = NUM_WINDOWS / 8``, 256 slots each
   * - flow-cache sets and ways
     - 128 and 4
     - 512 connections per slice
   * - input FIFO and credits per slice
     - 8 and 8
     - ``FIFO_DEPTH``, ``CREDITS``
   * - timeout tick
     - 32 ``clk`` cycles
     - 40 ns
   * - SRAM macros
     - 40
     - 8 x (2 flow cache + 1 window state + 2 slot banks)

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - clock
     - ``func``
     - ``shift``
     - use
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - every datapath, the slices, the spine, the counters
   * - ``ring_clk``
     - 5.0 ns
     - 10 ns
     - register ring and configuration registers

The two clocks are asynchronous to each other. The only paths between them are
the configuration and counter transfers described under the register ring.

Normal operation
----------------

A connection that streams in order passes through the engine as follows. The
top registers the descriptor, computes its slice from the connection ID, and
sends it along the spine to that slice when the slice has a credit. In the
slice, the first segment of the connection misses in the flow cache, takes a
way of its set and a window, and is bound to slot 0 of that window. Each
following segment finds the connection's window in S3, is bound to the slot
given by its offset from the window base, and is merged into the window's
bitmap in S6. The merge of the 32nd segment sets the last bit, and S6 flushes
the window (reason 4). The next segment lies at the window limit, so S3 opens
the next window there. The builder reads the filled slots in order and sends
them as one aggregate of 32 elements in 16 beats. The merge chain passes the
aggregate to ``dma_*`` without interleaving any other aggregate.

Segments that arrive out of order within the 32 slots of a window are held in
their slots until the holes are filled, a PSH or FIN range end is complete, the
window slides, or it times out. Segments that cannot be merged go out alone as
one-element aggregates, behind the flush of any window of their connection
that they close.

Order of elements
-----------------

The engine keeps four promises about the order of the elements of one
connection on ``dma_*``. They are the order properties of the model checking.

1. The elements of one flush leave in sequence order.
2. A flush never leaves ahead of an earlier flush of the same connection.
3. If segment A was accepted before segment B and lies wholly before it in
   sequence order, A leaves first. Duplicates (reason 11) are exempt.
4. A lone element of reason 9, 10, 12 or 13 leaves after every segment of its
   connection accepted before it.

Besides these, every descriptor accepted on ``seg_*`` leaves as exactly one
element with Complete set, unless ``rst_n`` intervenes, and the beats of one
aggregate are contiguous on ``dma_*``.

Slice
=====

Pipeline
--------

Stages are counted from the slice input register. Edge n is the clock edge at
which stage Sn ends, with edge 0 the edge at which the input flop captures the
descriptor.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - stage
     - work
     - decides
   * - S0
     - Input flop (``seg_valid`` and ``seg_desc[119:0]``, the reserved bits
       are dropped) and eight-entry FIFO. When the FIFO is empty its head is
       the input flop, so S1 can take a descriptor at the next edge.
     - nothing
   * - S1
     - Takes the FIFO head, folds the 7-bit set index from the connection ID,
       and reads the flow-cache row at edge 1 (set bit 0 selects the macro,
       bits 6:1 the row). Takes a head only while the flow-cache write queue
       is empty and S3 is not holding a segment.
     - stall for a flow-cache write
   * - S2
     - Compares the four ways of the 256-bit row with the connection ID.
       Pending flow-cache writes to the same set are laid over the row.
       Compares the connection ID with the owner of every bound window.
     - hit, way and window
   * - S3
     - Binding. Applies the window rules below to per-window state in flops
       and updates it in the same cycle, so the next segment sees the
       decision. Forms the offset from the window base.
     - lone, attach, slide, allocate, range end, close, release, stall for
       windows
   * - S4
     - Multiplies the offset by the reciprocal of the segment size. Reads the
       window-state macro at edge 4.
     - slot index
   * - S5
     - Multiplies the slot index back by the segment size and compares with
       the offset. The 46-bit window word arrives and passes the forwarding
       muxes.
     - aligned or misaligned
   * - S6
     - Merges the segment into the window word, writes the word at edge 6,
       and issues the slot write and up to two builder jobs.
     - duplicate, already flushed, flush and its reason

The tracker's outputs to the slot store and the builder, and its counter
events, are registered, so they appear one cycle after the S6 decision. The
slot store holds the write for one more cycle before it writes the bank.

Flow cache
----------

The flow cache holds 128 sets of four 64-bit ways in two 64 x 256 macros. The
set index and the slice index are folds of the connection ID C.

.. code-block:: text

   slice = C[2:0] ^ C[5:3] ^ C[8:6] ^ C[11:9] ^ C[14:12] ^ {2'b0, C[15]}
   set   = C[9:3] ^ {1'b0, C[15:10]}

The set leaves out bits 2:0, so it is independent of the slice fold, and the
connections of one slice spread over all 128 sets. A set fold that used every bit
would have the parity of the slice, and each slice would reach only 64 sets. Way w
occupies bits [64w+63:64w] of the row.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [0]
     - valid
   * - [16:1]
     - tag, the connection ID
   * - [48:17]
     - expected sequence number E
   * - [49]
     - window valid
   * - [53:50]
     - window ID (``WINDOW_BITS`` = 4 bits from bit 50)
   * - [63:54]
     - zero

A new connection takes the lowest invalid way. If every way is valid, it evicts
the lowest valid way without a window. If all four ways hold windows, the
segment goes out alone (reason 10). An evicted connection loses its expected
sequence number, and its next segment starts a new window at its own sequence
number. S3 finds a connection's window by the owner comparison made in S2 and
never reads the window ID back from the entry.

The macros have one port and no write mask. S3 queues its writes as single
entries {set, way, entry}, up to four, and S2 and S3 lay the pending entries
over the row they use, so a segment never acts on a binding older than the one
made by the segment ahead of it. A segment held in S2 or S3 refreshes its row
every cycle. A write takes one cycle when the macro output still holds the row
of that set from the last read, which is always the case for one connection
streaming alone. Otherwise the row is read first, and the write takes two
cycles. S1 takes no descriptor while a write is pending.

The one-cycle write assumes that the flow-cache macro holds its read output
while it is disabled (chip enable low). The macro models do so, and the
assumption must hold for the hard macros. It is kept because reading the row
again before every write raised the stall cycles of the single-stream run
from 32 to 55. After ``rst_n`` the slice clears all 128 rows, two per cycle in
64 cycles, before it returns any credit.

Window state
------------

S3 keeps the state of every window in flops:

* allocated, and the owner connection with its set and way,
* base, the sequence number of slot 0,
* limit, which is base + 32 x size until a PSH or FIN segment sets the range
  end (only the low 22 bits are stored and the rest is restored from the base,
  because the limit is always less than 34 segment sizes past the base),
* top, the highest seq + len of any segment bound to the window,
* end_set, stamp (tick count at the last binding) and expired.

The window-state macro (32 x 46, one read and one write port) holds the 46-bit
window word, written with an all-ones mask.

.. list-table:: Window word
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [31:0]
     - slot bitmap
   * - [36:32]
     - head, the highest filled slot
   * - [41:37]
     - range-end slot
   * - [42]
     - end set
   * - [43]
     - end FIN
   * - [45:44]
     - zero

Each window also has a fresh flag in flops, which forces the macro side of the
word to zero. This keeps a stale or uninitialized word from reaching the
merge. At the S5 capture the S6 write data wins over the fresh flag, which
wins over the macro. S6 keeps a flushed flag for each window, and the OR of the
merged flags bytes in eight gated flops per window. Both flags change at the
end of S4 of the segment that allocated the window, which sets fresh and
clears flushed, and that segment carries its own fresh mark, so S6 never takes
it for a segment of the old allocation. The first S6 write clears fresh.

Window protocol
---------------

The configuration seen by the slice is the ``clk``-domain copy of enable,
timeout (ticks), size (segment size, 257 to 65535) and recip
(ceil(2^24 / size)). Sequence arithmetic is modulo 2^32, and "a is behind b"
means that (a - b) as a signed 32-bit number is negative. A segment X with
connection C, sequence number seq, length len and flags is regular when enable
is 1 and either len equals size, or X has PSH or FIN and len is at most size.

Attaching X to window W sets W.top to the later of W.top and seq + len. If X
has PSH or FIN and W.end_set is 0, it also sets W.limit to the later of
seq + len and W.top, and sets end_set. It updates the stamp and clears expired.
A window allocated for a PSH or FIN segment has its limit at seq + len of that
segment.

S3 applies the first rule that matches. It uses the newest binding of C, taken
from its own pending flow-cache writes first and from the S2 row otherwise.

.. list-table:: S3 rules
   :header-rows: 1
   :widths: 6 30 64

   * - rule
     - condition
     - outcome
   * - 1
     - C has open window W and seq is behind W.base
     - X goes out alone (reason 8). Nothing else changes, and W stays open.
   * - 2
     - C has an entry without a window and seq is behind E
     - X goes out alone (reason 8).
   * - 3
     - X is not regular
     - X goes out alone (reason 9, or 14 when enable is 0). If C has open
       window W, W is closed and flushed ahead of X (reason 6), and the entry
       becomes window valid 0 with E the later of W.top and seq + len. If C
       has an entry without a window and seq + len is beyond E, E becomes
       seq + len.
   * - 4
     - C has open window W, and seq is behind both W.limit and
       W.base + 32 x size
     - X is attached to W.
   * - 5
     - C has open window W otherwise
     - Slide. W is closed and flushed (reason 5). A new window W' is
       allocated with base W.limit if seq is not behind W.limit and is behind
       W.limit + 32 x size, and base seq otherwise. X is attached to W', and
       the entry points to W'.
   * - 6
     - C has an entry without a window
     - A window W is allocated with base E if seq is behind E + 32 x size, and
       base seq otherwise. X is attached, and the entry becomes window valid 1
       with W's ID.
   * - 7
     - C misses in its set
     - A way is taken as described under the flow cache. With no way, X goes
       out alone (reason 10). Otherwise a new entry with window valid 1 and
       E = seq is written, and a window with base seq is allocated and X
       attached.

Every change of an entry is a flow-cache write. Rule 4 writes nothing, so a
connection streaming within one window costs no stall. The second condition
of rule 4 matters when a misaligned segment has raised W.top and a PSH or FIN
segment has then set the limit at that top, beyond the 32 slots.

S4 computes slot = (offset x recip) >> 24 from the 21-bit offset
seq - base, and S5 checks slot x size = offset. A segment that fails the check
is misaligned. For a segment that slid or allocated a window, the word is fresh
and needs no read, so the S4 read goes to the window being closed (W in rules
3 and 5, and the window of a timeout token).

S6 handles X, bound to window W at slot k, as follows.

.. list-table:: S6 rules
   :header-rows: 1
   :widths: 30 70

   * - condition
     - outcome
   * - W is already flushed
     - X goes out alone (reason 13).
   * - X is misaligned
     - W is flushed at once with the word as forwarded (reason 7), and X goes
       out alone behind it (reason 12). The flush carries the window's flags
       without those of X.
   * - bit k is set
     - X goes out alone (reason 11). If X has PSH or FIN and end_set is 0,
       the range end is set as for a merge and the word is written back. If
       the range is then complete, W is flushed (reason 2 or 3) and its job
       goes first, followed by the lone job of X. The flush carries only the
       flags of the merged segments, and X carries its own.
   * - otherwise
     - Merge. Bit k is set and head becomes the larger of head and k. If X has
       PSH or FIN and end_set is 0, end_slot becomes the larger of k and the
       head before the merge, end_set is set, and end_fin records FIN. W is
       flushed when end_set is set and bits 0 to end_slot are all set
       (reason 3 with end_fin, else 2, also when all 32 bits are then set),
       or otherwise when all 32 bits are set (reason 4). The word is written
       back and X's address and length go to slot k.

A close carried by X or by a timeout token flushes the closed window first, if
it is not flushed yet. A lone element writes its address and length to slot 0
of its own window ID. A flush whose bitmap is empty sends no builder job, and
S6 returns the window ID to the free list itself, so a misaligned segment that
slid never needs three jobs in one cycle. S6 flushes a window at most once per
allocation and issues at most two builder jobs per cycle, the flush first.

Releases
--------

S6 marks every flush that S3 did not start (reasons 2, 3, 4 and 7) with a
pending release bit for its window in the cycle after the flush. S3 acts on a
pending release in a cycle with no segment executing, that is with S3 empty or
holding its segment. It then releases the window if C still owns it and writes
the entry with window valid 0 and E = W.top. Running out of windows makes S3
hold, so a pending release is always reached. S3 takes one release or timeout
token per cycle, releases before tokens and the lowest window ID first. The
choice is registered one cycle ahead and skips the window of any segment
executing in that cycle.

Segments bound to the window before the release reach S6 after the flush and
go out alone (reason 13). Because a release can wait for an idle S3 cycle, a
retransmission shortly after a PSH, FIN or full flush can come out as
reason 13 where an immediate release would have given reason 8.

Slot store
----------

Slot g = window x 32 + slot is held in bank g mod ``NUM_BANKS`` at row
g / ``NUM_BANKS``. With two banks, the bank is slot[0] and the row is
{window, slot[4:1]}. Each entry holds {length[15:0], address[47:0]}. The S6
write is held one cycle in the store and has priority on its bank. The busy
bank comes from flops, and the builder never asks for a busy bank or for one
bank on both ports, so no read is refused. Read data returns in the cycle
after the read, with port 0 carrying element 0 and port 1 element 1.

Window IDs
----------

Window IDs come from one free list. Every lone element also holds an ID, from
the moment it is decided until the builder has sent it, and a flush job holds
its window's ID. Each builder job therefore holds a distinct ID, and the
builder queue can never overflow. S3 takes IDs for the windows it allocates
and for the lone elements of rules 1, 2, 3 and 7. S6 takes IDs for its lone
elements (reasons 11, 12 and 13). The free list gives the lowest free ID to S6
and the next one to S3.

S3 holds X, and S1 to S3 stall, while the registered count of free IDs is
below five. This is the stall for windows. A window ID returns to the free list at the end of the cycle in which
the last of three conditions holds: S3 has released it, S6 has flushed it, and
the builder has sent all its elements. A lone ID returns when the builder has
sent the element, and the ID of an empty flush when S6 has flushed it. IDs
from the builder and from empty flushes count as free one cycle after they
return. An ID closed by S3 counts three cycles after the close, so no
operation bound before the close is still in S6 when the ID is used again.

Timeout
-------

The age scanner visits one window ID per cycle, so with 16 IDs every window
is visited twice per tick. The visits to IDs 13 to 15 find no window. The tick counter has 16 bits. A window that is
bound and open in S3 is marked expired when (now - stamp) mod 2^16 is at least
max(timeout, 1) ticks. A binding in the same or the previous cycle wins over
the expiry. In a cycle with no segment in S3, or with a held segment, a timeout
token for the lowest expired window enters S3. If the expired flag is still
set, S3 closes the window, writes the entry with window valid 0 and
E = W.top, and the token carries the close to S6, which flushes the window
with reason 1 after every segment already bound to it. Binding a segment
clears the expired flag, so a token that finds the flag cleared does nothing.
A timeout of 0 acts as 1 tick, so every window is closed in bounded time.

Builder and beat packing
------------------------

The builder queue holds ``NUM_WINDOWS`` jobs plus a head register and takes up
to two jobs per cycle, job 0 first. A flush job carries the window ID, the
bitmap, the connection ID, the reason and the OR of the flags of every segment
merged into the window. A lone job carries its ID, bitmap 0, the connection ID,
the reason and its own flags. Jobs start without a gap.

Each aggregate is a run of consecutive filled slots of a flush, or one lone
element. A beat holds the lowest pending slot of the job and the next slot when
that is also pending. Every aggregate therefore starts in element 0 of a new
beat, the elements of a run are packed two per beat, and a run of odd length
ends with element 1 empty. SOB marks the first element of a run, EOB its last,
and Last the final element of the job. Every element carries the job's reason.
Only the element with Last carries flags, the OR for a flush and its own flags
for a lone element. A lone element is slot 0 of its ID, sent as element 0 with
SOB, EOB and Last set and element 1 empty. As an example, a flush with bitmap
0x0000000D gives two beats.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - beat
     - element 0
     - element 1
   * - 1
     - slot 0, SOB and EOB
     - empty
   * - 2
     - slot 2, SOB
     - slot 3, EOB and Last, flags OR

The builder schedules two beats at a time, the older first, and a port turns to
the younger beat when the older beat's bank is being written. It releases one
ID per cycle at most, from a flop, in the cycle after the last read of the job
is issued. A read issued in cycle r reaches ``agg_valid`` in cycle r + 3 at the
earliest, through a four-entry beat buffer in front of the output register.

With no S6 writes the builder sends one beat (two elements) per cycle. With two
banks and S6 writing one bank in every cycle, it reads one element per cycle,
which matches one connection streaming one segment per cycle, so the
single-stream run shows no stall for windows. A stream of lone elements runs
at half an element per cycle, because every lone element sits in slot 0 and
therefore in bank 0. Lone elements then back up into the ID reserve and the
input stalls, and no element is lost.

Top
===

Input and dispatch
------------------

``seg_valid``, ``seg_ready`` and ``seg_desc`` are registered at the west edge
in a head register and a skid register. ``seg_ready`` comes from a flop, which
falls in the cycle after the skid register fills, so no combinational path
runs from the parser's inputs to ``seg_ready``. The reserved bits [127:120] are
not stored. The top computes the slice of each descriptor and dispatches the
head descriptor when its slice holds a credit. Descriptors are dispatched in
arrival order. A head whose slice has no credit stops the input, including
descriptors for other slices. Two spine register stages carry the descriptor
to the slice, and the second stage has two copies, one for columns 0 and 1 and
one for columns 2 and 3.

Credits
-------

The top keeps a four-bit credit counter per slice. It is 0 after reset, counts
up on every ``seg_credit`` pulse and down on every dispatch, and never exceeds
8. A slice gives its eight credits after reset, once its flow cache is clear
and its configuration has arrived, in eight consecutive cycles starting two
cycles after the later of the two. It then returns one credit each time S1
takes a descriptor from its FIFO, and an initial credit that falls in the same
cycle as such a return waits a cycle. The loop length is derived under sizes
and margins.

Spine
-----

The spine runs east from the input registers between the two rows of slices.
It carries the descriptor bus, the per-slice credits and grants, the output
bus of the merge chain, the ring, the reset chains and the clock trunk. Every
slice port is met by a spine flop, and every slice port is registered inside
the slice.

Merge chain
-----------

Stage k of the merge chain serves column k, which holds slices k and k + 4.
Stage 0 is at the west end and stage 3 feeds the ``dma_*`` output register at
the east edge. Each stage has a two-entry buffer for the upstream bus, whose
ready to the previous stage is "not full" from flops, and a three-entry buffer
shared by its two slices. The output register has a skid entry, and
``dma_ready`` drives only clock-gate enables, valid flops and counter event
flops.

The grant flop of a column grants at most one slice per cycle. A granted beat
is captured by the spine two cycles after the grant, so a grant, its slice
cycle and the capture form a three-cycle loop. A two-entry buffer would limit
one slice to two beats in three cycles, and three entries let it send a beat
in every cycle. A grant is given only when the beats in the buffer, plus the
grants in flight and a parked beat that is due to enter, less the beat
leaving in this cycle, plus one, come to at most three. The capture uses spine flops only.

A beat ends an aggregate when either element has EOB set or element 0 is
empty. A capture with ``agg_valid`` at 0 does not end an aggregate. One slice
owns the column at a time, and only its grants fill the buffer. The end of
the owner's aggregate is seen in the cycle of its capture, when the grant
after it is already in flight. If the column changes hands at that end, the
beat of that grant, which opens the old owner's next aggregate, is parked in a
one-entry register beside the buffer. It enters the buffer ahead of that
slice's next grants when the slice owns the column again. The parked beat
always belongs to the slice that does not own the column, so one entry is
enough. It enters in the cycle after the switch, in the slot that the grant
in flight had reserved. Without such a grant it waits for room, and the new
owner's grants wait for it. The request of each slice is its ``agg_valid``,
registered, and a parked beat counts as a request.

Between the two slices of a column a signed balance of seven bits, saturating
at +-63, counts every captured beat, parked ones included, up for one slice
and down for the other. The column goes to the waiting slice at the first
aggregate end of the owner at which the waiting slice requests and either the
owner no longer requests or the waiting slice has had no more beats than the
owner. An owner with no grant in flight and no open aggregate hands the
column over under the same rule. A slice that neither owns the column nor
requests forfeits what it is owed, so credit never outlives the contention
that earned it. The grant loop needs no idle cycle at a switch, so one
backlogged column can send a beat in every cycle.

The figures below are the ones that verification holds the design to.

.. list-table::
   :header-rows: 1
   :widths: 50 22 28

   * - figure
     - bound
     - checked by
   * - one stage, both slices backlogged, output always ready: beats per cycle
     - at least 0.99
     - ``make merge-stage-test``
   * - one stage, the same load: difference of the two slices' beat counts
     - at most one longest aggregate
     - ``make merge-stage-test``
   * - ``dma_*`` idle while ``dma_ready`` is high and two or more columns hold
       beats
     - never
     - bench run ``handover``
   * - two backlogged slices of a column, difference of their beat counts on
       ``dma_*``
     - at most 20 beats
     - bench run ``handover``
   * - one busy column with both slices backlogged, beats per cycle on
       ``dma_*``
     - at least 0.99
     - bench run ``handover`` (measured, 0.996 with two-beat aggregates)

Release 1.1's stage has no parked beat. It stops granting at a known
aggregate end until no grant is in flight, and once the waiting slice is owed
16 beats it grants the owner one beat at a time, so a column that holds the
chain can then send only one beat in three.

Stage k shares ``dma_*`` between the upstream bus and its own column with a
second signed balance, saturating at +-63. It adds k for each local beat sent
while the upstream buffer holds a beat, and subtracts 1 for each upstream beat
sent while a local beat waits. At an aggregate boundary the local beat goes
when the balance is at most 0. With every input busy each column therefore
gets a quarter of the beats and each slice an eighth. A stage holds its choice
from a beat that starts an aggregate to the beat that ends it, so an aggregate
is never interleaved with another one.

Counter events
--------------

The top counts accepted descriptors and input stalls at the west edge, where
they reach their counters two cycles after the port cycle. Beats and output
stalls are seen at the east edge and pass through a register in column 2 and
one in column 1, so they reach their counters four cycles after the port
cycle. The slice events leave the tracker one cycle after the S6 decision and
are registered again in front of the counters.

A slice's flush event is raised for each flush that queues a builder job, so
FLUSHES equals the number of flush jobs that the slice sends, and the merged
segments per flush job follow from SEGMENTS, LONE and FLUSHES. A flush of an
empty bitmap sends nothing and raises no event. Release 1.1 raised the event
for every flush of reasons 1 to 7, empty ones included. Two counted flushes in
one cycle are counted in consecutive cycles, through a carry that the counter
drains one a cycle.

Register ring and clock-domain crossings
========================================

Ring
----

Configuration and counters are reached over a 16-bit ring in the ``ring_clk``
domain. The ring runs from ``ring_in`` at the west edge through the top node
and the slices in the order 0, 4, 1, 5, 2, 6, 3, 7 to ``ring_out`` at the east
edge. A packet is a header word followed by a data word, and a node addresses
requests by hop count, so the slices are identical and need no strap pins.
Every node captures ``ring_in`` in a flop and drives ``ring_out`` from a flop,
two ``ring_clk`` cycles in all, so a word takes 18 cycles from ``ring_in`` to
``ring_out``. Nodes modify packets in place and never insert or remove words,
so the ring keeps the order of packets. The packet format and the registers
are given in the interface document.

Configuration transfer
----------------------

Each slice holds its configuration registers (CTRL, TIMEOUT, SEG_SIZE,
SEG_RECIP) in the ring domain and a copy in the ``clk`` domain. The copy is
loaded by a four-phase request and acknowledge, with ``lro_sync`` on each
control bit and the data held stable in a gated ring-side register for the
whole handshake. The ring side raises a new request only after it has seen the
acknowledge low. A transfer always moves all four registers. One starts on
every write to a configuration register, at the end of ``ring_rst_n``, and on
a reload request that the ``clk`` side raises, through a synchronizer, when
``rst_n`` ends. A write during a transfer causes a further transfer after it,
so the copy ends with the last values written. The ``clk`` side returns its
credits only after the first transfer after ``rst_n`` has landed
(``cfg_loaded``).

Counter snapshot
----------------

Counters count in the ``clk`` domain. A write to SNAP starts a snapshot by the
same handshake in the other direction. The ``clk`` side copies every counter of
the node into a hold register in one cycle and raises its acknowledge, and the
ring side copies the hold register into its gated shadow registers in one
cycle. The halves of a counter and the counters of one node therefore come from
the same cycle. A write to SNAP during a snapshot causes one more snapshot
after it.

Resets
======

The top has two asynchronous, active-low reset pins. Each goes through
``lro_reset_sync``, which asserts asynchronously, releases synchronously after
two flops, and adds two ordinary flops of its domain, so that assertion also
reaches the logic on a clock edge. In ``test_mode`` the pin drives the reset
directly. Every other flop that is reset has a synchronous reset, because the
ASAP7 scan flops have no asynchronous one. No port accepts a transfer while the
logic behind it is in reset.

Each column has its own ``clk`` reset chain along the spine. It takes two
flops from the synchronizer, then splits into a flop that drives the
``rst_n`` ports of the column's two slices and a copy for the column's top
logic. The top logic copy enters reset one cycle before the slices and leaves
it one cycle after them, which keeps a credit sent by a slice just before its
reset out of the counters. The copies are kept apart in synthesis so that each
drives its own part of the spine. ``ring_rst_n`` reaches the slices through one
further ``ring_clk`` flop. Each slice registers both resets at its ports before
use.

At the top pins this gives the following timing, counted in ``clk`` edges
after the pin changes. After ``rst_n`` falls, ``seg_ready`` and ``dma_valid``
are 0 from the 5th edge. After ``rst_n`` rises, ``seg_ready`` rises at the 9th
edge. A slice's ``seg_credit`` and ``agg_valid`` can stay high for up to two
cycles after its ``rst_n`` port falls, and the top ignores them because its own
logic is already in reset. After ``ring_rst_n`` rises, words on ``ring_in`` at
the 1st to 4th ``ring_clk`` edges are dropped and the word at the 5th edge is
taken. The slices leave the ring reset two edges after the top node.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - reset alone
     - lost
     - kept and afterwards
   * - ``rst_n``
     - All ``clk``-domain state. Flow caches are cleared, windows dropped,
       segments and beats in flight discarded, counters zeroed, and the
       configuration copies lost.
     - The ring keeps working and ring registers keep their values. After
       release each slice clears its flow cache, reloads its configuration,
       and then returns its credits.
   * - ``ring_rst_n``
     - Ring registers return to their reset values, counter snapshots to 0,
       and any packet in flight on the ring is dropped.
     - The ``clk`` side keeps running on its old configuration copy until the
       transfer that follows the end of ``ring_rst_n`` brings the reset
       values.

If ``rst_n`` ends while ``ring_rst_n`` is still asserted, the reload waits for
the ring, and the slices return no credits until it has landed.

Test
====

Every flop except the two asynchronous flops of each reset synchronizer is a
scan flop. The RTL declares ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out`` at both levels (``SLICE_SCAN_CHAINS`` = 12 per slice and
``TOP_SCAN_CHAINS`` = 8 + 8 x 12 = 104 at the top), ties ``scan_out`` to 0 and
leaves ``scan_in`` unread. The flow stitches the chains. A chain holds flops of
one clock domain only and at most 1,000 flops. Slice chains 0 to 10 are
``clk`` chains and chain 11 is the ``ring_clk`` chain. The top's own chains 0
to 6 are ``clk`` chains, and its own chain 7 and chain 11 of every slice are
``ring_clk`` chains. The top has about 6,300 ``clk`` flops of its own, so it
needs seven ``clk`` chains to stay under 1,000 flops a chain.

The stitch stage (``flow/lib/stitch.tcl``) runs after the clock tree is
built. It traces each scan flop's clock back through buffers and clock gates
to its port, and takes a domain's flops in a depth-first walk of that
domain's tree. Flops on one leaf net stay together, and the walk moves to the
nearest flop or branch next, so a hop from one leaf to another crosses at the
lowest branch that the two flops share. The hold check of a hop derates the
clock paths below that branch, so this order keeps hold repair off most hops.
The order is cut into chains of equal length. The second stage of every
synchronizer follows its first stage, so a first stage feeds nothing but its
second stage and never ends a chain. ASAP7 scan flops have only a QN output,
so every flop inverts the chain once, and a chain of odd length returns its
input inverted. The stage writes the chains, their lengths and parities to
``reports/scan_chains.txt``.

Clock gates are instances of ``lro_clock_gate``, a latch-based model in RTL
that synthesis replaces with an ASAP7 ICG cell. Its test enable is tied to
``scan_en``. Gates are used for wide register banks that load rarely, such as
the per-window state, FIFO entries and configuration copies, where they remove
a feedback mux.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.25 ns, ``ring_clk`` 5.0 ns
   * - ``shift``
     - 1
     - 1
     - both at 10 ns

Floorplan and clocking
======================

Slice outline and macro row
---------------------------

The slice is a rectangle of 142.128 x 94.770 um, with signal routing on M1 to
M6. Every port sits on the long edge that faces the spine. In the slice's own
orientation this is the south edge, with the segment inputs at the west end,
the aggregate outputs at the east end, the clocks in the middle, ``ring_in``
at the west end and ``ring_out`` at the east end.

The macros stand in one row along the north edge. The two flow-cache macros
face each other across a channel that holds the way compare. The two slot
banks follow and face each other across a 12 um channel that holds the
builder's read muxes. Macro backs abut with no halo, and halos stand only on
pin sides. Every macro has its signal pins on one edge on M4. The window-state
macro stands below slot bank 1 with its pins facing the merge logic to its
west. Data flows from west to east along the band below the row.

.. list-table:: Macro row as placed, west to east
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - orientation
     - width (um)
     - height (um)
   * - flow cache 0 (fakeram7_64x256), pins east
     - MY
     - 33.25
     - 46.80
   * - way-compare channel
     -
     - 30.2
     -
   * - flow cache 1, pins west
     - R0
     - 33.25
     - 46.80
   * - slot bank 0 (fakeram_256x64), abutting flow cache 1
     - MY
     - 16.72
     - 42.00
   * - bank channel
     -
     - 12
     -
   * - slot bank 1, back on the east edge
     - R0
     - 16.72
     - 42.00
   * - window state (fakeregfile_32x46), below slot bank 1, pins west
     -
     - 6.08
     - 16.80

Top rows and spine
------------------

The slices stand in two rows of four. Slices 0 to 3 form the north row from
west to east and slices 4 to 7 the south row, mirrored about the x axis so
that their port edges also face the spine. Column k holds slices k and k + 4.
The channels between slices are 4.32 um wide and hold no logic, and the edge
margin is 2.16 um. The spine between the rows is 30.24 um high. The die is
585.792 x 224.100 um. The parser ports and the clocks are on the west edge and
the DMA ports on the east edge. Signal routing at the top goes up to M7, and M8
and M9 carry power.

Clock trees
-----------

``clk`` enters at the west end of the spine and runs east on a trunk of wide,
spaced wires with one tap per column. The slice clock pin is at the middle of
the port edge. The slice tree is built for a short, known insertion delay, and
the top tree matches it at the spine flops that talk to the slice, within the
25 ps mismatch taken in the port budgets. The macros are clocked from the
register tree, so their 50 ps hold requirement does not cost hold buffers on
every input pin. ``ring_clk`` has its own small tree at each level.

The first slice tree gives a mean ``clk`` insertion delay at the flops of
290.7 ps at the slow corner and 165.2 ps at the fast corner. These are
figures of the first tree and change with every rebuild of the slice. The top
tree must match the figures of the slice abstract it is built with.

Power grid and bumps
--------------------

The slice grid has M1 and M2 rails, M5 and M6 straps, macro grids on M4 and
M5, and power pins on M6. The window-state macro, which draws about a sixth of
the slice's power in 100 um2, has M5 straps of its own at a 1.344 um pitch. The top adds M7 straps that land on the slice M6
pins, and M8 and M9 power straps. The bumps form a VDD and VSS checkerboard at
50 um pitch over the whole top, with 16 um pads modelled as feed points on the
M9 straps of their own net. Each slice sits at a different offset to the bump
array, so the one slice grid must meet its share of the IR-drop limit at all
eight positions.

Sizes and margins
=================

Window count
------------

The rule for ``NUM_WINDOWS`` is to take the value within its allowed range
(16, 24, 32, 40, 48) whose slice comes nearest the estimate of 24,000 cells.
Trial synthesis in the project flow gave the following counts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``NUM_WINDOWS``
     - cells per slice
     - over 24,000
   * - 16
     - 30,265
     - 26%
   * - 24
     - 35,433
     - 48%
   * - 32
     - 40,071
     - 67%

Every trial lies above the estimate, so the rule picks the smallest value, 16,
which is still 26% over it. Release 2.0 takes the plan's value of 32 from the
same range as a derivative, with its planned sizes corrected to its own
synthesis (chapter "32-window derivative"). At 16 windows ``NUM_BANKS`` is 2,
and a slice has two flow-cache macros, one window-state macro and two slot
banks.
Once the state of the window IDs that never hold a window was removed (R23),
the frozen RTL synthesized to 28,839 cells a slice, 20% over the estimate, and
16,885 at the top. Synthesis now maps register arrays to flops before its
memory passes and keeps every register unmerged, so that the RTL proof can
pair each register of the RTL with a flop; it gives 28,953 cells a slice and
16,862 at the top.

Utilization and outline
-----------------------

Utilization is the standard-cell area of the scan-inserted netlist divided by
the core area less the macro area.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - count
     - area (um2)
   * - fakeram7_64x256 (33.25 x 46.80)
     - 2
     - 3,112.2
   * - fakeregfile_32x46 (6.08 x 16.80)
     - 1
     - 102.1
   * - fakeram_256x64 (16.72 x 42.00)
     - 2
     - 1,404.5
   * - macros
     -
     - 4,618.8
   * - standard cells of the frozen RTL, scan-inserted
     -
     - 4,927.4
   * - core area, 142.128 x 94.500
     -
     - 13,431.1
   * - utilization, 4,927.4 / (13,431.1 - 4,618.8)
     -
     - 55.92%

The width of 142.128 um holds the macro row of the table above. The core
height follows from the target of 56%: 4,927.4 / 0.56 + 4,618.8 = 13,417.7 um2
over 142.128 um is 94.41 um, which rounds up to 350 rows of 0.27 um (94.500 um).
One more row at the port edge gives the outline of 142.128 x 94.770 um. This is
the outline of the frozen RTL. Placement at the SS corner with ideal clocks
closes with a worst setup slack of +158.3 ps.

Top outline
-----------

Four slices, three channels and two margins give
4 x 142.128 + 3 x 4.32 + 2 x 2.16 = 585.792 um of width, and two rows, the
spine and two margins give 2 x 94.770 + 30.24 + 2 x 2.16 = 224.100 um of
height. The spine height is set by horizontal tracks, not by cell area. About
430 signals cross any vertical cut of the spine: the descriptor bus with its
valid and slice bits (about 128), the output bus (258), the ring (16) and the
per-slice credits and grants (16), with resets and scan. The horizontal
layers M4 (48 nm pitch) and M6 (64 nm pitch) give 630 and 472 tracks in
30.24 um, and half of them, after power and pin access, is about 550.

Credit loop
-----------

Eight credits sustain one descriptor per cycle to one slice when a credit used
at a dispatch edge is back in the counter eight edges later. The loop is
counted from the dispatch edge.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - event
   * - 1
     - dispatch flop loads the descriptor, counter decrements
   * - 2
     - spine stage 1
   * - 3
     - spine stage 2, driving the slice's ``seg_valid`` and ``seg_desc``
   * - 4
     - slice input flop
   * - 5
     - S1 takes the FIFO head (the FIFO passes an entry through when empty)
   * - 6
     - slice ``seg_credit`` flop
   * - 7
     - spine credit flop
   * - 8
     - counter increments

Dispatches at edges 1 to 8 use the eight credits, and the credit of edge 1 is
available to the dispatch at edge 9. The top holds five edges of the loop and
the slice three. Any further flop in the loop would cap a single connection
below full rate.

Bitmap loop
-----------

The merge is the critical loop. A segment in S5 for the window that S6 is
merging takes the S6 result in the next cycle. One whose macro read met the
write of the same window at the same edge takes the write data, because the
macro returns the old word in that case. Otherwise it takes the macro word,
forced to zero by the fresh flag. The loop runs from the S6 word flops through
the OR of the slot bit, the prefix and full detection, and the forwarding
compare, into the 46-bit mux and back to the S6 flops. The read path runs from
the macro through the fresh mask into the same mux.

The budget uses the SS corner at 0.63 V and 100 C. Flop and gate figures are
read from the ASAP7 SS libraries at typical loads, and the macro figures come
from the typical-only macro views with the 10% derate, so the whole table is an
estimate. The forwarding compare is counted in series although its inputs are
all flops and it settles beside the OR.

.. list-table:: Bitmap loop at 1.25 ns (estimate, ns)
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - loop, S6 to S6
     - read, macro to S6
   * - clock-to-output (scan flop, or macro 0.218 + 10%)
     - 0.11
     - 0.24
   * - forwarding compare (4-bit window ID) and select fan-out
     - 0.16
     -
   * - fresh-flag mask
     -
     - 0.04
   * - OR of slot bit, prefix and full detection
     - 0.30
     -
   * - 46-bit three-input mux
     - 0.10
     - 0.10
   * - wire
     - 0.06
     - 0.10
   * - late derate, 5% of cells and wires (the macro's 10% is in its row)
     - 0.04
     - 0.01
   * - clock-path derate beyond the common part of the tree
     - 0.02
     - 0.02
   * - setup
     - 0.04
     - 0.04
   * - uncertainty
     - 0.04
     - 0.04
   * - total
     - 0.87
     - 0.59
   * - margin
     - 0.38
     - 0.66

The margin covers placement spread across the logic band. The write of the
merged word into the macro (macro setup 0.050 ns, 0.055 ns derated) starts from
the same flops and ends before the mux, so it is shorter than the loop. The
multiply by the reciprocal and the multiply back are split over S4 and S5
because one stage could not hold both at SS.

Latency
-------

The bitmap of a window holds a segment's bit from edge 6, six cycles after the
slice input flop captured it. The limit is seven cycles without contention.
The slot entry is written two edges later, and the builder reads it only after
the flush, which comes after the bitmap write.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - event
   * - 0
     - slice input flop captures the descriptor (S0)
   * - 1
     - S1 takes it and the flow-cache row is read
   * - 2
     - S2 way and owner compare done
   * - 3
     - S3 binding done
   * - 4
     - S4 first multiply done, window-state macro read
   * - 5
     - S5 check done, window word forwarded
   * - 6
     - S6 merge, window word written
   * - 7
     - slot write, builder jobs and events leave the tracker
   * - 8
     - slot store writes the bank

Slot arithmetic
---------------

S3 only binds a segment to a window when its offset is below 32 x size, and
32 x 65535 is below 2^21, so 21 bits of offset suffice. The reciprocal
ceil(2^24 / size) fits 16 bits for every size from 257 up (65,281 at 257),
which sets the lower limit of the segment size. It exceeds 2^24 / size by less
than 1, so for an offset below 2^21 the product exceeds offset / size by less
than 1/8. An aligned offset k x size therefore gives exactly k, and a
misaligned one always fails the multiply-back check.

Window-ID reserve
-----------------

A segment in S3 may need one ID there (a new window or a lone element) and one
more in S6 (a lone element of reason 11, 12 or 13). Each of the three segments
in S4 to S6 may still need one in S6. S3 therefore holds its segment while
fewer than 2 + 3 = 5 IDs are free, and no stage ever finds the free list
empty. After a binding at least four IDs stay free, so at most 16 - 4 = 12
windows are open in a slice. A 13th connection that needs a window waits (the
allowed stall for windows) until a flush or a timeout frees one.

S3 takes an ID only while at least five are free, so at most 11 IDs are held
at that moment and at least two of IDs 0 to 12 are free. S6 takes the lowest
free ID and S3 the next, so the ID that S3 gives a window or a lone element is
the second-lowest free ID and never above ``NUM_WINDOWS`` - 4 (12). Every
window therefore holds an ID from 0 to 12. IDs 13 to 15 are taken only by S6,
for lone elements of reasons 11, 12 and 13, when the segments in S4 to S6 use
the reserve, and they never hold a window.

The per-window state is sized to match, with ``OPEN_WINDOW_IDS`` entries
(``NUM_WINDOWS`` - 3 = 13, in ``lro_pkg``). This covers the window records,
the expired and release flags of S3, the fresh, flushed and flags registers of
S6 and the open flag of the free list. There are 13 entries although at most 12 windows
are open, because the open windows need not hold the lowest IDs. The free and
sent flags of the free list, the builder queue and the slot store still cover
all 16 IDs. Assertions in the free list, the binder and the merge stage fail
in simulation if S3 could bind while no ID from 0 to 12 is free, or if a
window operation names an ID above 12.

Output bandwidth
----------------

The input carries at most one segment per cycle, and every accepted descriptor
leaves as exactly one element with Complete set. A beat carries one or two
elements, so the output needs between one half and one beat per cycle, and the
``dma_*`` stream at one beat per cycle covers the worst case, in which every
element is lone. A single slice fed only lone elements sends half an element
per cycle, as described under the builder, so an all-lone stream into one
slice is limited by the slice and not by ``dma_*``.

Slice port budgets
------------------

Every slice port is registered on both sides, so each crossing is one full
cycle from a spine flop to a slice flop or back. The top's side carries the
long wires. The spine drives the slices over long shared nets (the descriptor
bus, the slice reset, and ``seg_credit`` back to the credit flop) of up to
about 700 um. At the SS corner in LVT cells a scan flop's clock-to-output is
106 ps into 10 fF and 150 ps into a repeater, and a repeated wire costs about
85 ps per 100 um (a BUFx4 stage of about 64 ps plus RC).

.. list-table:: Input budget, spine flop to slice pin (ps)
   :header-rows: 1
   :widths: 70 30

   * - item
     - delay
   * - clock-to-output into a repeater
     - 150
   * - six repeated wire stages, 6 x 85
     - 510
   * - late derate, 5%
     - 33
   * - clock mismatch between the trees at the spine flops
     - 25
   * - total, set to 800
     - about 715

The output direction, from a slice flop to a spine flop, comes to about
650 ps by the same count and is also set to 800 ps. The slice keeps
1,250 - 800 - 40 = 410 ps for its port buffer and flop. The minimum delays are
0 ps at the inputs (a fast-corner clock-to-output of 27 ps less derate and the
25 ps mismatch) and -30 ps at the outputs (spine flop hold of 3 to 5 ps plus
the 25 ps mismatch). The 25 ps mismatch is therefore a requirement on the
top's clock tree at the spine flops. The ring ports and ``ring_rst_n`` of the
slice take 2,250 ps of the 5.0 ns ``ring_clk`` period with a minimum of 0 ps,
and the scan ports take 3,000 ps in ``shift`` (the top's 2,500 ps plus wire).
The budgets assume BUFx2 drivers on the slice, BUFx4 at the top and 10 fF
loads.

At the top boundary the budgets are those of the requirements: 0.500 ns at
``seg_*``, 0.625 ns at ``dma_*`` and 2.25 ns at the ring ports, with 40 ps of
setup and 10 ps of hold uncertainty on every clock and mode, 5% early and late
derate on cells and nets, and 10% on the typical-only macro views.

IR-drop split
-------------

The limit is 3% per rail at 1.25 times peak power. Static drop is linear in
current, so the limit at the measured peak is 3% / 1.25 = 2.4%. Drops of the
two levels add, and the limit is shared out as 0.6% inside the slice, from its
M6 pins to the rails, and 1.8% from the bumps to the slice pins. The top's
share is the larger because its current crosses the M9, M8 and M7 straps from
bumps up to 50 um away and carries the load of eight slices, while the slice
current only runs from its M6 straps down to rails at most half a strap pitch
away.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - share
     - at peak
     - at 1.25 x peak
   * - slice, pins to rails
     - 0.6% (4.2 mV at 0.70 V)
     - 0.75%
   * - top, bumps to slice pins
     - 1.8% (12.6 mV at 0.70 V)
     - 2.25%
   * - total
     - 2.4% (16.8 mV at 0.70 V)
     - 3.0%

Peak power is the bench's workload run, with the macros at 2.0 mW for each
64 x 256 and 256 x 64 macro and 0.8 mW for each 32 x 46 macro at one access per
cycle. The macros alone draw 4 x 2.0 + 0.8 = 8.8 mW per slice and 70.4 mW in
all. Every IR figure rests on these stated macro powers and is an estimate.

The analysis of ``make own-ir`` (``flow/ir``) feeds the slice at its M6 pins
and the top at the feed points of the bump map, each rail alone, with every
instance at 1.25 times its power from sign-off's workload run and the macros at
the stated figures. A slice copy at the top draws the slice's whole power at
its pins. The slice's own drop is added to the top's drop at each copy, and
the sum at each of the eight positions must stay within 3%. The method
ignores the spread of the top's drop across one slice's pins, and it takes
each slice as one node at the top, which makes the drop at its far pins
optimistic.

32-window derivative
====================

Release 2.0, in development, is a derivative of release 1.2 with
``NUM_WINDOWS`` = 32. It has the function of release 1.2, including the
FLUSHES counter of that release, and keeps its clocks, modes, port names,
pipeline, window rules and latency. Release 1.2 remains the shipping,
signed-off design, and the other chapters of this document describe it. This
chapter gives what differs in the derivative.

The derivative is hardened on two levels of its own. The slice level
``lro_slice_w32`` has the module and cell name ``lro_slice_w32``, so that its
LEF, Liberty and GDS never share a name with release 1.2's ``lro_slice``. The
top level ``lro_top_w32`` keeps the module name ``lro_top``, which is the
chip's name. Their sign-off configurations are ``signoff/lro_slice_w32.toml``
and ``signoff/lro_top_w32.toml``.

Sources
-------

The released RTL, bench and cases are not changed for the derivative. Make
builds it from a copy in ``build/w32/src``, which holds the frozen RTL with
release 1.2's patches (``eco/flushes/rtl.patch``,
``eco/column_grant/rtl.patch``) and the derivative's patch
(``w32/rtl.patch``) applied in that order. The derivative's patch sets the
package values ``NUM_WINDOWS`` and ``SLICE_SCAN_CHAINS``, renames the slice
module, and adapts the copy of the latency check to that name. A change of
the derivative's RTL, a timing fix included, would go into its own patch and
not into ``rtl/``, because release 1.2's patches and the recorded netlist
digests are taken against the frozen RTL. The derivative's RTL is
frozen at commit f08c292 with no timing fix, and changed since only by
release 1.2's column grant.

Sizes at 32 windows
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - quantity
     - value
     - note
   * - windows per slice
     - 32
     - ``NUM_WINDOWS``
   * - window ID
     - 5 bits
     - ``WINDOW_BITS``, flow-cache entry bits [54:50], with bits [63:55]
       zero
   * - windows open at once per slice
     - 28
     - ``NUM_WINDOWS`` less the reserve of four kept free after a binding
   * - window IDs that can hold a window
     - 0 to 28
     - ``OPEN_WINDOW_IDS`` = ``NUM_WINDOWS`` - 3 = 29
   * - slot banks per slice
     - 4
     - ``NUM_BANKS = NUM_WINDOWS / 8``
   * - SRAM macros
     - 56
     - 8 x (2 flow cache + 1 window state + 4 slot banks)
   * - scan chains
     - 13 a slice, 112 at the top
     - ``SLICE_SCAN_CHAINS``, ``TOP_SCAN_CHAINS`` = 8 + 8 x 13
   * - cells per slice, planned
     - 39,400
     - 39,379 after synthesis, 11,110 of them flops (R17)
   * - cells of the top's own logic, planned
     - 16,900
     - 16,862 after synthesis (R17)

The plan estimated 24,000 cells a slice and 15,000 at the top. Synthesis of
the derivative (R17, ``runs/r17_w32_trial.rst``) gives a slice 64% over its
estimate and 34% larger than release 1.2's patched slice, and the top 12%
over its estimate. The top's RTL differs from release 1.2 only in the width
of its scan ports and the name of the slice module it instantiates. Neither
level was padded or cut, and the planned sizes above are the synthesized ones
rounded up. Most of the growth lies in S3's per-window state, the builder's
job queue and the age scanner. R17 gives the cell count of every unit.

Window IDs and sized structures
-------------------------------

The window-ID reserve is the same rule as in release 1.2. S3 holds its
segment while fewer than five IDs are free, so after a binding at least four
of the 32 IDs stay free and at most 28 windows are open in a slice. The ID
that S3 takes is the second-lowest free ID and is never above
``NUM_WINDOWS`` - 4 (28). IDs 29 to 31 are taken only by S6, for lone
elements of reasons 11, 12 and 13, and never hold a window. The window count
sets the size of the following structures. Every other part of the slice is
that of release 1.2.

.. list-table:: Structures sized by the window count
   :header-rows: 1
   :widths: 52 22 26

   * - structure
     - size
     - parameter
   * - S2's owner compare, S3's per-window state with its muxes, S6's fresh,
       flushed and flags registers, and the open flags of the free list
     - 29 entries
     - ``OPEN_WINDOW_IDS``
   * - free and sent flags of the free list, and its search for the lowest
       and second-lowest free ID
     - 32 IDs
     - ``NUM_WINDOWS``
   * - builder job queue
     - 32 jobs and the head register
     - ``NUM_WINDOWS``
   * - age scanner sweep
     - 32 cycles, one ID a cycle
     - ``NUM_WINDOWS``
   * - slot store
     - 4 banks of 256 rows
     - ``NUM_BANKS``
   * - window-state macro (32 x 46)
     - one row per ID
     - unchanged macro

Slot g = window x 32 + slot is held in bank g mod 4, which is slot[1:0], at
row g / 4, which is {window, slot[4:2]}. The 32 windows of eight rows each
fill every row of the four banks. The age scanner visits each window ID once
per tick (32 cycles), and its visits to IDs 29 to 31 find no window. The
forwarding compare of the bitmap loop compares 5-bit window IDs.

Timing and latency
------------------

Placement of the derivative slice at the SS corner with ideal clocks, the
SDC's derates and 40 ps of setup uncertainty closes with a worst setup slack
of +86.7 ps (R17). The worst path runs from S2's connection register through
the owner compare into S3's limit register. No pipeline stage is added, and
the bitmap of a window holds a segment's bit six cycles after S0, as in
release 1.2, against the limit of seven.

The limit of seven cycles leaves room for one added stage between S0 and
S6 at most. A stage in or around S3 must carry a bypass of S3's decision to
the next segment, because without it the next segment of a connection would
read its binding before the decision of the segment ahead of it and would
then stall, which is not an allowed stall, or take a second window. A stage
added to the builder lies outside the latency path.

Slice outline at 32 windows
---------------------------

The floorplan script of release 1.2 (``flow/lro_slice/floorplan.tcl``)
places the derivative's macros unchanged. It puts the slot banks in facing
pairs, each pair around a 12 um builder channel, and the second pair abuts
the back of the first. The window-state macro stands below slot bank 1 with
its pins facing west toward the merge logic, and every port is on the south
edge as in release 1.2.

.. list-table:: Macro row as placed, west to east
   :header-rows: 1
   :widths: 46 18 18 18

   * - item
     - orientation
     - width (um)
     - height (um)
   * - flow cache 0 (fakeram7_64x256), pins east
     - MY
     - 33.25
     - 46.80
   * - way-compare channel
     -
     - 30.108
     -
   * - flow cache 1, pins west
     - R0
     - 33.25
     - 46.80
   * - slot bank 0 (fakeram_256x64), abutting flow cache 1
     - MY
     - 16.72
     - 42.00
   * - builder channel of banks 0 and 1
     -
     - 12
     -
   * - slot bank 1
     - R0
     - 16.72
     - 42.00
   * - slot bank 2, abutting the back of slot bank 1
     - MY
     - 16.72
     - 42.00
   * - builder channel of banks 2 and 3
     -
     - 12
     -
   * - slot bank 3, back on the east edge
     - R0
     - 16.72
     - 42.00
   * - window state (fakeregfile_32x46), below slot bank 1, pins west
     -
     - 6.08
     - 16.80

The channel widths were set by a trial placement and global route of the
derivative slice before the outline was fixed (R17). Global routing ended
with no overflow. The way-compare channel is the busiest region, with a mean
of 68.4% of gcell capacity and a 95th percentile of 88.9%, and the two
builder channels are the least loaded, with means of 54.3% and 50.9%. The
channels therefore keep 30 and 12 um.

The macro row is 2 x 33.25 + 30 + 4 x 16.72 + 2 x 12 = 187.38 um wide, which
rounds up to 434 sites of 0.432 um (187.488 um). The way-compare channel
takes the 0.108 um of rounding.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - count
     - area (um2)
   * - fakeram7_64x256 (33.25 x 46.80)
     - 2
     - 3,112.2
   * - fakeregfile_32x46 (6.08 x 16.80)
     - 1
     - 102.1
   * - fakeram_256x64 (16.72 x 42.00)
     - 4
     - 2,809.0
   * - macros
     -
     - 6,023.3
   * - standard cells of the scan-inserted netlist (R17)
     -
     - 6,916.3
   * - core area, 187.488 x 98.010
     -
     - 18,375.7
   * - utilization, 6,916.3 / (18,375.7 - 6,023.3)
     -
     - 55.99%

The target of 56% needs 6,916.3 / 0.56 + 6,023.3 = 18,373.8 um2 of core,
which over 187.488 um is 98.00 um and rounds up to 363 rows of 0.27 um
(98.010 um). One more row at the port edge gives the outline of
187.488 x 98.280 um. The outline is fixed in ``flow/lro_slice_w32/setup.tcl``
and does not follow later netlists. The floorplan stops with an error if a
fixed outline is narrower than the macro row.

Top outline at 32 windows
-------------------------

The top keeps release 1.2's arrangement of two rows of four slices with the
spine between them, 4.32 um channels, 2.16 um margins, signal routing up to
M7 and power on M8 and M9. Its width is
4 x 187.488 + 3 x 4.32 + 2 x 2.16 = 767.232 um and its height
2 x 98.280 + 30.24 + 2 x 2.16 = 231.120 um.

Power and IR drop
-----------------

The bump array keeps its 50 um pitch over the whole top and has its own map,
``flow/lro_top_w32/bump_map.csv``. Because the die is larger, each slice
sits at a new offset to the bumps, and the IR check covers all eight slice
positions of the derivative again. The split of the limit stays at 0.6%
inside the slice and 1.8% from the bumps to the slice pins. The two extra
slot banks add 4.0 mW of macro power a slice at one access per cycle, so the
macros draw 6 x 2.0 + 0.8 = 12.8 mW per slice and 102.4 mW in all.

Scan chains
-----------

The slice has 13 chains of at most 1,000 flops each. Chains 0 to 11 are
``clk`` chains and chain 12 is the ``ring_clk`` chain. The top has
8 + 8 x 13 = 112 chains. Its own chains 0 to 6 are ``clk`` chains and chain
7 is a ``ring_clk`` chain, as in release 1.2. The chains of slice s are
chains 8 + 13 s to 8 + 13 s + 12, of which chain 8 + 13 s + 12 is on
``ring_clk`` and the others on ``clk``. The scan constraints and the stitch
stage take the chain count from the ports.

Verification at 32 windows
--------------------------

The derivative is verified by the release 1.2 bench regenerated at 32
windows, with its own cases in ``tests/cases/w32/``, because the bench
refuses a case made for another ``NUM_WINDOWS``. The bench of the copy
(``w32/bench.patch``) reads those cases and adds a twelfth run,
``windows``, which works the window IDs in every slice.

* 28 windows are opened with random flags, and the stall-for-windows count
  must stay at zero while they open.
* Two more connections then wait in S3 until a timeout frees IDs. The count
  must read between 250 and 100,000 cycles, and the first of them must leave
  S3 between 300 and 20,000 cycles after it was taken.
* With 27 windows open and ``dma_ready`` low, three duplicates and one
  misaligned segment take the last IDs, so ID 31 is in use and the free list
  is empty.
* ``rst_n`` alone is asserted with 28 windows open and segments waiting, and
  windows open again from the first cycle after its release.
* A PSH segment above a hole is sent in every window ID, followed by a slide,
  and the highest window is closed first before the slice opens 28 again.

The ``stream`` run also requires the stall-for-windows count to stay at zero,
since one connection alone never waits for a window. ``make latency-w32`` runs
the derivative's copy of the latency check, with the same limit of seven
cycles from the capture at the slice input to the window-state write of the
merge. ``make test-w32``, part of CI, runs the check of the cases against the
model's, bench, coverage and mutants of both derivative configurations, and
the latency check.

.. list-table:: Function checks of the derivative (commit ea61102)
   :header-rows: 1
   :widths: 28 36 36

   * - check
     - ``lro_slice_w32``
     - ``lro_top_w32``
   * - bench
     - 12 runs pass
     - 12 runs pass, ``bench_accept_pct`` 100
   * - line and branch coverage
     - 100%, 99.7%
     - 100%, 99.8%
   * - mutants caught, all and control logic
     - 28 of 30, 19 of 20
     - 26 of 30, 18 of 20
   * - latency, slice input to bitmap
     - 6 cycles
     -

The top's six survivors over both draws are an ``lro_sync`` reset mutant of
the kind listed under "Mutants that the bench does not catch", the empty-job flag of
the builder's job word, which is always 0 since release 1.2 because an empty
flush queues no job, and a write enable of slot bank 2 stuck at 1, whose old
word is rewritten before every read. Three need narrow sequences that the
bench does not make: a phantom close that shows only when a freed ID is
reused before a pending release, a flow-cache patch constant that needs four
queued writes, and the range-end flag of window 23 stuck at 0, which needs a
misaligned top beyond 32 slots and two PSH segments before the release. None
of these was proved unobservable. The top is at the bar of 26 of 30.

Rules for hard cases
====================

These rules settle cases that an earlier form of the plan, or its first RTL,
got wrong.

* A misaligned segment closes its window. The window is flushed with the word
  as forwarded (reason 7), and the segment goes out alone behind the flush
  (reason 12). A full-length segment that overtakes a short PSH segment
  therefore never leaves ahead of earlier data of its window.
* Every aggregate starts in a new beat. Column grants and merge stages hold
  their choice from the beat that starts an aggregate to the beat that ends it,
  and shares are counted in beats.
* A segment behind its window's base goes out alone at once, and its window is
  neither closed nor flushed. Flushing first would send later data ahead of it.
* Every lone element holds a window ID until it has been sent, and the builder
  queue has one entry per ID. Running out of IDs stalls the input instead of
  overflowing the queue.
* A PSH or FIN segment sets the range end at the later of its own end and the
  highest end of any segment already bound to the window. In S6 the range-end
  slot is the larger of its slot and the head, and a duplicate PSH or FIN
  segment sets it too. The next window starts at that range end.
* A segment attaches to its window only within the 32 slots from the base,
  even when a raised limit lies beyond them.
* The reset synchronizer is followed by two ordinary flops of its domain, so
  reset assertion reaches the synchronous-reset flops on a clock edge.

Verification
============

Testbench
---------

The self-checking top-level testbench (``tb/lro_tb.sv``) plays cases written
by ``model/gen_cases.py`` from the Python reference model and checks every
element against the model, the order promises and the rule that every
accepted descriptor gives exactly one element. A case made for another
``NUM_WINDOWS`` is refused. Each run is selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - content
   * - ``workload``
     - every slice busy, one descriptor offered per cycle, messages ending in
       short PSH segments with pairs swapped, prints ``FIGURE accept_pct``,
       which must reach 95
   * - ``stream``
     - latency of one PSH segment through an idle engine, then one connection
       in order, back to back, across window ends and PSH and FIN points,
       with the port stalls checked against the flow-cache writes
   * - ``flows``
     - new connections, bursts after a release, short segments mid-window,
       a full set with eviction, released ways, the disabled slice, passed
       flags, all but five IDs held, a segment held until a release,
       duplicates back to back with all but five IDs held and ``dma_ready``
       low, so that S6 gives lone elements IDs above 12, a retransmission
       held in S3 while another way's release runs
   * - ``order``
     - PSH out of order, an overtaken short PSH segment, segments behind a
       flushed window, slides and far jumps, release timing, misaligned
       segments, duplicates and runs at every slot, PSH above holes and far
       above filled slots
   * - ``output``
     - two slices flushing at once, random ``dma_ready``, lone elements with
       ``dma_ready`` low for 1,000 cycles and the column and slice shares
       afterwards, full windows under long back-pressure, the turns of
       column 3 with ``dma_ready`` high one cycle in four, and one slice's
       backlog of 64 beats drained at one beat per cycle
   * - ``timeout``
     - window reuse after a timeout and after a slide, one-tick timeouts with
       segments of expiring windows in flight
   * - ``core_reset``
     - ``rst_n`` alone in traffic, kept ring state, the first cycle after the
       release, a second reset under back-pressure, snapshots cut by ``rst_n``
       6, 10 and 14 cycles after the request
   * - ``ring_reset``
     - ``ring_rst_n`` alone in traffic with a read in flight, an access in
       the first ring cycle after the release, the defaults afterwards
   * - ``ring``
     - identity and unused addresses, every configuration register, packets
       back to back, responses and requests beyond the last node, a
       different segment size in every slice
   * - ``mixed``
     - six connections a slice, five of them in one set, with retransmissions,
       short and PSH segments, far jumps and FIN, under random ``dma_ready``
   * - ``empty_flush``
     - flushes of an empty bitmap in each case that gives one (a misaligned
       segment that slid, a misaligned segment opening a window from an entry
       whose window was released after a PSH, misaligned or empty flush, a
       misaligned segment behind a lone segment's close, misaligned segments
       after a timeout), and slides whose new window completes at once, so
       that two counted flushes fall in one cycle. FLUSHES is read in every
       slice after each group. Release 1.2 and later
   * - ``handover``
     - every slice holds timed-out aggregates with ``dma_ready`` low, then
       drains them with ``dma_ready`` high: 16-beat aggregates, 8 and 12
       beats, 11 windows a slice (27 in the 32-window derivative), and two
       columns alone with two-beat aggregates. Fails on an idle ``dma_*``
       cycle while two or more columns hold beats and on a share difference
       above 20 beats. Release 1.2 and later; the derivative plays it after
       ``stream`` in the same run, since sign-off takes at most 12 runs

Mutants that the bench does not catch
-------------------------------------

Sign-off's mutant check catches 28 of 30 drawn mutants and 19 of 20 in control
logic at the slice, and 28 of 30 and 20 of 20 at the top. On the release 1.2
sources it catches 28 of 30 and 19 of 20 at the slice and 29 of 30 and 20 of
20 at the top, and the survivors are among those below. The survivors
cannot be seen at any port within the specification, or only in a run far
longer than the bench.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why no port shows it
   * - the first stage of ``u_regs.u_sync_to_clk`` loses its reset (slice and
       top)
     - a request present when ``rst_n`` ends reaches ``clk`` one cycle
       earlier. The specification fixes neither cycle, and in the slice the
       credits wait for the 64-cycle flow-cache clear in both cases
   * - bit 62 of the counter shadow held at 0 (slice)
     - it is bit 30 of LONE, which needs 2^30 lone elements
   * - ``bank1[s]`` held at 0 in the builder's bank compare (slice)
     - with two banks, element 1 of a beat is never in element 0's bank, so
       the compare is 0 in the design too. The mutant only delays element 1
       of some beats by one cycle, and reads stay at two per cycle
   * - the view patch of write-queue entry 3 (top)
     - S1 takes a descriptor only when the write queue is empty and side
       operations queue only while at most one entry waits, so a segment in
       S2 never sees a fourth queued write. A probe over all ten runs saw at
       most one

Model checking
--------------

Two Murphi models are checked with rumur by ``make model``, which runs
``model/murphi/run.sh``. The run takes about five minutes on four threads and
is not part of CI. A model run fails when rumur does not report that no error
was found.

The window-protocol model has two connections in one set of two ways, three
window IDs, four slots and a segment size of 2. Any sequence of three segments
is offered, in order, out of order, duplicated, with PSH or FIN, short with
PSH, of irregular length, misaligned, sliding, far ahead or behind the base,
with at most one unusual kind in a run. Up to three operations are in flight
between S3 and S6, timeouts fire at any time, and flush reports and the
builder take any delay. It leaves out sequence wraparound, the disabled path
(reason 14), eviction and reason 10 (which need a third connection) and beat
packing. Four segments ran past five minutes.

The pipeline model runs S1 to S6 cycle by cycle with one flow-cache set of two
ways, a write queue of three entries laid over the row in S2, S3's view of its
pending writes and of the window state, the window-state macro with its
one-cycle read, write-through, fresh flags, S5 forwarding and flushed flags,
the report from S6 to S3 one cycle later, both stalls, and a builder that can
finish in the next cycle. It has three IDs and two slots, so its reserve is
scaled to two plus the segments in S4 to S6. It leaves out the S0 FIFO and the
credits, beats and grants, the flags bytes and wraparound.

Both models check ownership (one owner per window ID, flow-cache bindings that
agree with the open windows, no element in a free window, no merge into a free
or reallocated window, no unsent slot overwritten), that every segment leaves
exactly once, and the four order promises. The pipeline model also checks that
S6 merges into the true window word, flushes a window at most once per
allocation and never finds the free list empty. The liveness property is that
from every state a state with everything delivered is reachable.

.. list-table:: Model checking results (four threads)
   :header-rows: 1
   :widths: 50 20 15 15

   * - model
     - result
     - states
     - time (s)
   * - window protocol, safety and liveness, 3 segments
     - no error
     - 3,226,572
     - 91
   * - pipeline safety, 3 segments
     - no error
     - 3,420,126
     - 162
   * - pipeline liveness, 2 segments
     - no error
     - 76,334
     - 11

The pipeline liveness proof runs at two segments only, because at three it did
not finish. The models fixed the following decisions, which the RTL follows.
Flow-cache writes are single entries laid over the row in S2 and S3, and S3
can queue two writes in a cycle (the RTL queue has four entries, the model's
three never overflowed). A segment held in S2 or S3 refreshes its row every
cycle. S3 applies a flush report before the segment or token of the same
cycle, and a token takes the lowest expired window. The S5 priority is as
stated under window state. An ID returns at the end of the cycle in which the
last of its three conditions holds. The model clears S6's flushed flag when
the allocating segment reaches S6. The RTL clears it two stages earlier, at
the end of S4, and relies instead on the three cycles before an ID closed by
S3 counts as free, so this part of the RTL is not the modelled one.

Two cases found by the models, the stale row of a held segment and the flushed
flag cleared at S3 allocation, are switches of the pipeline model
(``STALE_HELD_ROW``, ``CLEAR_FLUSHED_IN_S3``) that fail when set. Both were
run as directed tests on the RTL and did not reproduce, because the RTL
refreshes a held segment's row every cycle and counts an ID closed by S3 as
free only three cycles later. These directed tests are not among the
testbench runs listed above. A four-segment run of the window-protocol model
found a segment attached beyond the 32 slots of its window, and the proposed
fix also makes S6 take the range end from a duplicate PSH or FIN segment. The
RTL has both fixes. The committed model has the attach fix as the switch
``ATTACH_WITHIN_SPAN``, which is off by default, and does not model the
duplicate range end. Its three-segment run passes with the switch either way,
and the four-segment run that can show the fault was not run with the fix, so
neither fix has been model checked.


Checks outside sign-off
-----------------------

These scripts cover what ``signoff`` does not judge. ``make own-checks`` runs
them on the routed levels, and each one fails on any miss or on anything it
cannot run.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - target
     - check
   * - ``scan-flush-lro_slice``, ``scan-flush-lro_top``
     - shifts a random stream longer than the longest chain through every
       chain of the final netlist in Icarus, with ``test_mode`` and
       ``scan_en`` at 1, and compares each ``scan_out`` after the chain's
       parity; the top run links the slice netlist and flushes all 104 chains
   * - ``fourstate-lro_slice``, ``fourstate-lro_top``
     - four-state Icarus run of the netlist through both resets; no control
       output (``seg_credit``, ``agg_valid``, ``seg_ready``, ``dma_valid``,
       ``ring_out``) may be X or Z from 10 ring cycles into reset until 800
       ``clk`` cycles after it
   * - ``latency``
     - slice alone in Verilator; cycles from the capture of a descriptor at
       the slice input to the window-state write of its merge, at most 7
   * - ``flat-timing``
     - OpenSTA on the top's and every slice copy's final netlist and
       parasitics, every mode at SS and FF
   * - ``own-ir``
     - static drop per rail at each slice position, described under IR-drop
       split
   * - ``measure``
     - utilization, SLVT share, cell count, clock insertion delay and skew of
       each routed level

Measured utilization counts every standard cell but taps, fill and decap,
so on a routed level it includes the clock tree and repair buffers. The SLVT
share is the count of those cells in SLVT over their total. Clock skew is the
spread of the mean of early and late arrival over all register clock pins of
one clock, with macros, slices and clock gates left out.
