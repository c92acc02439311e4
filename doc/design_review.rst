=============
Design review
=============

Each row below is a fault shown by a failing case, with the fix as it stands
in the RTL and the check that covers it. Rows R1 to R11 are faults found in
the plan before design work. Rows R12 to R17 are faults found afterwards by
working further cases through the plan. Rows R18 to R21 are faults found by
model checking, and R22 is a fault found by the testbench in the RTL. The
specification states the rule that settles each one. Rows R25 to R29 are
faults of the physical flow and the bench found by sign-off's whole runs of
the top, fixed in the flow or the bench with the RTL unchanged, and covered by
a run; R30 to R32 are of the same kind, found while closing release 1.0.
Rows R33 to R37 are weaknesses of release 1.0's layout and hand-off views,
read from its records and mended in release 1.1 with the RTL and the bench
unchanged; each is covered by the development build R13 and by R14, the
closing pass of release 1.1. R38 is a fault of that closing pass. R39 to
R41 are faults of the flow found while making the release 1.2 ECO on the
routed slice (R15), with the RTL of release 1.1 unchanged, and covered again
by R16, the closing pass of release 1.2. Rows D1 to D4 are risks of the
32-window derivative (release 2.0), each given as the case that would fail
without its fix, with the fix as set up for the derivative. R42 is a fault of
the top's column grant, shared by release 1.2 and the derivative, found by a
load worked through the design after release 1.2's closing pass.

Testbench runs are named as selected by ``+test=NAME``, and the specification
lists what each run contains. The window-protocol and pipeline models are the
Murphi models run by ``make model``, which is not part of CI. A cover that has
not been run is marked as such.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - id
     - failing case
     - severity
     - fix as built
     - cover
   * - R1
     - In an in-order stream, segment 31 fills window W in the merge stage
       while segments 32 to 34 are in flight with offsets from W's old base.
       Each lands beyond the last slot, so W is flushed three times and three
       windows open for one range. A PSH flush likewise freed W while later
       segments still set bits in it.
     - critical
     - S3 owns the binding of connection to window and makes every range
       decision from flops it updates in the same cycle. S6 only merges and
       flushes a window at most once per allocation, and a window flushed by
       S6 is released by S3 before its ID can return.
     - pipeline model, ``test=stream``
   * - R2
     - Two back-to-back segments of a new connection. The second read its
       flow-cache row before the first's allocation was written, so it
       allocated a second window. The data was reordered and both windows
       waited for the timeout.
     - critical
     - S3 queues its flow-cache writes as single entries {set, way, entry},
       and S2 and S3 lay every pending entry over the row they use. S1 takes
       no descriptor while a write is pending.
     - pipeline model, ``test=flows`` (new connections, four new connections
       of one set in consecutive cycles)
   * - R3
     - One connection streaming alone. A credit loop of 6 to 9 cycles with
       four credits held the slice to 44% to 67% of cycles.
     - high
     - Eight-entry FIFO and eight credits. The loop is eight edges, five in
       the top and three in the slice.
     - ``test=stream`` (port stalls against flow-cache writes),
       ``test=workload`` (``FIGURE accept_pct``)
   * - R4
     - A window expires while one of its segments is in S4. The scanner's
       flush misses the segment, the window is freed with its bit still set,
       and the segment is lost or sent in another connection's aggregate.
     - high
     - The timeout is a token that enters S3 in a cycle without an executing
       segment, checks the expired flag again, closes the window in S3 and
       commits the flush in S6 with the forwarded word.
     - pipeline model, ``test=timeout`` (one-tick timeouts with segments in
       flight)
   * - R5
     - Gate-level simulation from all ones. The first segment's window word
       arrives as bitmap 0xFFFFFFFF with every flag set and 32 elements of
       ones are sent. A reused window keeps its old bitmap the same way.
     - high
     - A fresh flag per window in flops, set by S3 at allocation and cleared
       by the first S6 write, forces the macro side of the word to zero.
     - ``test=timeout`` (window reuse after timeout and after slide). The
       gate-level simulation from all ones has not been run.
   * - R6
     - A short segment without PSH in a partly filled window went out alone
       at once, ahead of the data buffered before it. Lone segments also had
       no path to the builder.
     - high
     - A lone segment first closes and flushes its connection's window
       (reason 6) and follows that flush as a lone job in the builder's
       single queue.
     - ``test=flows`` (short segment mid-window), ``test=mixed``
   * - R7
     - S4 held the multiply by the reciprocal and the multiply back in series,
       about 1.4 to 1.6 ns at SS against about 1.08 ns of logic time.
     - high
     - The multiplies are split over S4 and S5 and the merge moves to S6. The
       bitmap is updated six cycles after S0, within seven.
     - ``test=stream`` (``FIGURE latency_cycles``), slice placement at SS
       with ideal clocks, worst slack +126.8 ps
   * - R8
     - Arrival order 0, 1, 3 (PSH), 5, 2, 4, 6. The PSH flush sent runs 0 to
       3 and 5, so 5 reached the host before 4, and the next window kept a
       hole at 5 that never filled.
     - medium
     - A PSH or FIN segment sets the range end in S3, and later data goes to
       a new window.
     - window-protocol model, ``test=order`` (PSH out of order)
   * - R9
     - ``agg_ready`` was registered in the spine and again in the slice, with
       two-entry skid buffers. In the first cycle of a stall the slice
       launched a beat that the full buffer could not take. Skid buffers per
       slice also put the top near 17,500 cells against 15,000.
     - medium
     - ``agg_ready`` is a spine grant flop that grants at most one slice of a
       column per cycle, and only when the column buffer has room for every
       beat in flight. The column buffer has three entries, because two cover
       only two beats in the three-cycle loop from grant to capture. The top
       is about 16,600 cells.
     - ``test=output`` (full windows under long back-pressure, random
       ``dma_ready``)
   * - R10
     - The 190 x 61 um slice is at 56% by the definition, but halos and
       slivers take about 1,000 um2, so placement starts near 70%. The
       macros' 50 ps hold requirement adds about five buffers a pin.
     - medium
     - Macro backs abut with no halo, halos stand only on pin sides, the
       flow-cache channel is 30.2 um, and the macros are clocked from the
       register tree. With the frozen RTL the slice is 142.128 x 94.770 um
       at 55.92% with five macros in the row.
     - slice placement at SS with ideal clocks, worst slack +158.3 ps, and
       the slice's whole sign-off run (run R08).
   * - R11
     - ``rst_n`` alone in mid-traffic. The ``clk``-side configuration copies
       return to their defaults, and nothing reloads them from the ring side.
     - medium
     - The ``clk`` side requests a reload of every configuration register
       when ``rst_n`` ends, and returns its credits only after it has landed.
     - ``test=core_reset``
   * - R12
     - A full-length segment lies after a short PSH segment, so its offset is
       not a whole number of segment sizes, and it arrives first. It went out
       alone at once, ahead of the earlier data held in its window.
     - high
     - A misaligned segment closes its window, which is flushed with the
       forwarded word (reason 7), and the segment goes out alone behind the
       flush (reason 12). The flush carries the window's flags without those
       of the misaligned segment.
     - ``test=order`` (overtaken short PSH, misaligned segments)
   * - R13
     - Two slices of a column, or a column and the upstream bus, each send a
       multi-beat aggregate. Arbitration beat by beat put beats of one between
       the first and last beats of the other, and an aggregate that ended in
       element 0 shared its beat with the next one.
     - high
     - Every aggregate starts in a new beat. Column grants and merge stages
       hold their choice from the beat that starts an aggregate to the beat
       that ends it (EOB in either element, or element 0 empty), and shares
       are counted in beats.
     - ``test=output``, ``test=workload``
   * - R14
     - A retransmitted segment behind the window base. Flushing the window
       ahead of it sent the window's later data first and the older segment
       after it.
     - medium
     - A segment behind the base goes out alone at once (reason 8), and the
       window is neither closed nor flushed.
     - ``test=order`` (segments behind the base), ``test=mixed``
   * - R15
     - ``dma_ready`` held low while a stream of irregular segments arrives.
       Lone elements took no window ID, so nothing bounded the builder queue,
       and it overflowed.
     - high
     - Every lone element holds a window ID until it has been sent, and the
       queue has one entry per ID. S3 holds while fewer than five of the 16
       IDs are free, so running out of IDs stalls the input.
     - ``test=output`` (lone elements with ``dma_ready`` low for 1,000
       cycles), ``test=flows`` (all but five IDs held)
   * - R16
     - A window holds slots 0 and 1, a segment for slot 3 is bound, and then
       a PSH segment for slot 2 arrives. The range end was set at slot 2,
       below the filled slot 3, and the next window started inside the old
       range.
     - high
     - The range end is the later of the PSH segment's end and the highest
       end of any segment already bound, and the next window starts after it.
     - window-protocol model, ``test=order`` (PSH after a later segment)
   * - R17
     - The reset synchronizer asserts asynchronously, and its output drove
       the synchronous-reset flops directly. Assertion reached them at any
       point in the cycle, outside timing checks, so parts of the logic could
       enter reset a cycle apart.
     - medium
     - Two ordinary flops of the domain follow each synchronizer, and each
       column has its own reset chain from there, with the top logic of a
       column in reset one cycle before and after its slices.
     - ``test=core_reset``, ``test=ring_reset``
   * - R18
     - Four segments of one connection: seq 0, a misaligned segment at
       31 x size + size / 2 that raises the window top, seq 0 again with PSH
       as a duplicate, which sets the limit at that top, and seq 32 x size,
       which attached at offset 32 x size, beyond the last slot.
     - high
     - S3 attaches only when seq is behind both the limit and the base plus
       32 segment sizes, and otherwise slides. The new base is the old limit
       when seq is not behind it and is behind it plus 32 segment sizes, and
       seq otherwise.
     - Found by a four-segment run of the window-protocol model. The
       committed model holds the fix as a switch that is off, and no model
       or testbench run exercises it yet.
   * - R19
     - In the run of R18, the duplicate PSH segment set the limit in S3 but
       left the window word in S6 unchanged, so S6 held no range end for the
       window and never flushed it for PSH.
     - medium
     - S6 takes the range end from a duplicate PSH or FIN segment too, writes
       the word back and flushes when the range is complete (reason 2 or 3).
       The flush job goes first and the duplicate's lone job (reason 11)
       follows with its own flags.
     - ``test=order`` (a duplicate PSH segment for a filled slot, then the
       next two segments). Found with R18, and the models do not contain the
       fix.
   * - R20
     - A segment held in S3 kept the flow-cache row it had read while its
       window timed out and a token closed it. It then bound to the closed
       window with its old row.
     - high
     - A segment held in S2 or S3 refreshes its row every cycle.
     - Pipeline model (``STALE_HELD_ROW`` fails when set). Run as a directed
       test on the RTL, where it did not reproduce.
   * - R21
     - S6 cleared its flushed flag when S3 allocated the window. A token that
       was still in S5 for the old allocation then flushed the new one.
     - high
     - An ID closed by S3 counts as free only three cycles after the close.
       The flushed flag is cleared at the end of S4 of the allocating
       segment, which carries its own fresh mark, and not in S6 as the model
       proposed.
     - Pipeline model (``CLEAR_FLUSHED_IN_S3`` fails when set). Run as a
       directed test on the RTL, where it did not reproduce.
   * - R22
     - Every slice backlogged after ``dma_ready`` returns. The two slices of a
       column split beats 13 to 26, because credit earned in an earlier phase
       was paid out later and a grant in flight past an aggregate end let the
       owner keep the column.
     - medium
     - The column balance counts every captured beat, a slice that neither
       owns the column nor requests loses what it is owed, and once the
       waiting slice is owed 16 beats the owner is granted one beat at a time
       until its aggregate ends.
     - ``test=output`` (share check), beats per slice 21, 20, 20, 20, 20, 19,
       20, 20
   * - R23
     - The mutant check on the slice left the flags, clock gate and release
       selection of window 13 unexercised. S3 takes the second-lowest free ID
       and only while five are free, so it never gives a window an ID above
       12, and the window state of IDs 13 to 15 was never used.
     - low
     - The per-window state (window records with their clock gates, expired
       and release flags, fresh, flushed and flags registers, open flags) has
       ``OPEN_WINDOW_IDS`` = 13 entries, which removes 408 flops a slice
       (8,057 to 7,649 after synthesis). IDs 13 to 15 stay in the free list,
       the builder queue and the slot store, because S6 gives them to lone
       elements while the reserve is in use. Assertions fail if S3 could bind
       with no ID from 0 to 12 free, or if a window operation names a higher
       ID.
     - ``test=flows`` (last scenario: four duplicates back to back while all
       but five IDs are held, so S6 hands out IDs 13 and 14 in every slice,
       seen once with a bound monitor and not checked by the bench), mutant
       check of the slice
   * - R24
     - The set fold C[6:0] ^ C[13:7] ^ C[15:14] has the same parity as the slice
       fold for every connection ID, so each slice reached only 64 of its 128
       flow-cache sets and held 256 connections, not 512.
     - high
     - The set folds C[9:3] ^ C[15:10], which leaves out the bits that only
       the slice fold uses, so every slice spreads over all 128 sets.
     - ``test=flows`` (full sets and eviction in sets of both macros)
   * - R25
     - The top was placed, clocked and repaired on the slice's views from
       after its tree, whose insertion delay read 24.0 ps longer at SS and
       10.3 ps at FF than the routed slice's. Judged on the routed slice's
       views, the spine captured late and hold from the slices' outputs into
       the merge stages missed by 5.8 ps at FF (85 endpoints).
     - high
     - The top is built from its floorplan on the views of the routed slice,
       and its column taps are balanced to the routed slice's insertion delay.
     - R11, ``slack`` at the top
   * - R26
     - Each column tap fed one tree with the registers and the clock gates
       together. A gated branch reached its registers about 110 ps after the
       ungated registers of its column, the top's ``clk`` spread was 115 ps at
       SS, and five ungated port registers were 83 ps early against the mean.
     - medium
     - Each tap feeds a register group and a clock-gate group, each behind a
       delay chain of its own sized to the column's target.
     - R11, ``clocks`` at the top (port skew, clock slew)
   * - R27
     - The slice's timing views gave its pins no slew or capacitance limit, so
       the top's repair let a descriptor net reach 585 ps at a slice pin.
     - medium
     - The views carry 320 ps on every input pin and, on every output pin,
       the load at which the pin's own transition reaches 320 ps.
     - R11, ``electrical`` at the top
   * - R28
     - Repair ran on global-route estimates of the wires, which read low for
       long spine nets, and the routed top had 85 pins over the 320 ps slew
       limit at SS.
     - medium
     - Repair at global route keeps 30% in hand at the top, and an ECO on the
       routed top, judged on extracted parasitics, buffers the nets still over
       250 ps and the hold endpoints under 8 ps before the top is routed again.
       A driver still over 300 ps after that route takes its SLVT twin.
     - R11, ``electrical`` and ``slack`` at the top
   * - R29
     - The top's gate-level runs from random starts stopped at the first clock
       edge on the slices' invariant assertions, which read state that is
       random until reset reaches the slices five edges later.
     - low
     - The bench switches assertions off at time zero and on after 20 clock
       edges of reset, with no logic added to the RTL.
     - ``gatesim`` at the top (R11), 20 of 20 runs
   * - R30
     - The tree builder hung the slices' ``ring_clk`` pins on its leaves, four
       pins a leaf across two columns, and the pins of slices 3 and 7 saw
       187 ps of slew at FF over about 150 um of wire. Inside a slice the
       port feeds the launching and capturing branches of the ring clock
       apart, so flat timing read hold there 8 ps worse than the slice alone
       and missed it by 3.6 ps at FF (``shadow_q[136]`` to ``ring_out_reg[7]``).
     - medium
     - Each column's ``ring_clk`` pins hang on a tap of their own at the spine
       between them, as the ``clk`` pins do, fed from their leaf with a
       repeater every 60 um.
     - R12, ``make flat-timing``
   * - R31
     - The hand-off views' constraint sessions wrote their copies of the
       kit's sequential Liberty views into one shared folder, so under
       ``make -j2`` two sessions wrote the same file at once and one read it
       half-written (``STA-0164``), which stopped ``make signoff`` after both
       levels had passed.
     - low
     - Each session writes its copies into a folder of its own.
     - R12, ``make -j2 views``
   * - R32
     - ``make -j2 signoff`` started the top's sign-off beside the slice's once
       both GDS files stood. The slice run empties its folder first, so the
       top's ``levels`` check found no judgement of the slice's GDS and
       failed.
     - low
     - The top's sign-off waits for the slice's.
     - R12, rerun of ``make -j2 signoff`` on the closing pass's build
   * - R33
     - The chains were stitched by location before the tree was built, so
       neighbours on a chain hung on different leaves. The hold check of such
       a hop derates the two clock paths below the branch they share, which
       at FF cost about 15 ps more than the skew between the leaves, and
       4,880 of the slice's 5,804 hold buffers sat on scan hops.
     - medium
     - The chains are stitched after the tree, in a depth-first walk of each
       domain's tree, so a hop crosses at the lowest branch its two flops
       share. ``make scan-hops-LEVEL`` reports each hop's hold slack at FF in
       shift mode before repair.
     - R13, ``make scan-hops-lro_slice``; R14, ``make measure`` (72 of the
       slice's 1,198 hold buffers and 126 of the top's 1,289 on scan hops)
       and the scan flush of both routed netlists
   * - R34
     - The slice's hold margin of 5 ps had been set from flat timing, not
       from the change between the repair's wire estimate and the routed
       wires, and the routed slice met hold by 0.4 ps at FF.
     - medium
     - On R12's slice the flow and sign-off read the same hold on the routed
       database, and 1% of the endpoints within 50 ps of hold lost more than
       7.0 ps from the global-route estimate. Hold is repaired with 7 ps in
       hand.
     - R13, hold of every endpoint at FF on R12's ``grt.odb`` and ``final.odb``;
       R14, slice hold +0.9 ps at FF in sign-off
   * - R35
     - The slice abstract drew its obstructions to 94.793 um, past the
       outline's 94.77 um, because ``write_abstract_lef -bloat_occupied_layers``
       bloats them past the edge.
     - low
     - The abstract is clipped to its outline when written, and ``make views``
       refuses an abstract with a shape outside it.
     - R13, ``flow/views/lef_outline.py`` on R12's and R13's abstracts; R14,
       ``make views`` inside ``make signoff``
   * - R36
     - The hand-off views gave no scan chain description, so pattern
       generation across the slices had to trace the netlists again.
     - low
     - ``make views`` writes each level's chains (clock, ports, length,
       parity and order), traced from the routed database, and the top's
       chains through the slices name the slice's own chain.
     - R13 and R14, ``make views``
   * - R37
     - The top's worst clock pin read 59.8 ps at TT against 60 ps, on a
       BUFx12 leaf of nine spine registers that the routed ECO left alone
       because it stayed under its 80 ps bound at SS.
     - low
     - The top's clock stage upsizes leaf drivers over 55 ps at SS on
       placement wires, and the routed ECO's bound is 72 ps at SS.
     - R13 and R14, ``clocks`` at the top (51.3 ps at TT)
   * - R38
     - The closing pass of release 1.1 ran ``make model`` beside ``make
       signoff`` on a machine without ``rumur``; the models stopped at once
       and the command ended with exit status 2 although the sign-off, the
       own checks and the views all ended without error.
     - low
     - ``make deps`` installs the Debian packages that the closing pass needs
       beyond CI's (``rumur``, ``iverilog``), and the README's closing pass
       starts with it.
     - R14, ``make model`` after ``make deps`` on the pass's clone
   * - R39
     - A plain ``detailed_route`` after the FLUSHES ECO's edits worked over the
       whole slice: 615 markers after its first iteration, 569 after the
       second, and it stopped with DRT-1231 on a scan pin that the ECO had not
       touched.
     - medium
     - The touched nets are routed in a scratch session in which every other
       signal net is special wiring held in place, and their wires are copied
       into the ECO's database entry by entry (``eco/flushes/route_nets.py``).
     - R15 and R16 (the closing pass of release 1.2), ``frozen`` at the slice
       (17 nets rerouted, none of the rest)
   * - R40
     - Against the held special wiring the router missed corner spacing: six
       markers between rerouted and held nets reached sign-off's routing
       check.
     - medium
     - The router's own check runs on the rerouted nets' area in the ECO's
       database, and each held net in a marker with a rerouted net is routed
       again with them until no marker names one (three rounds, 16 nets).
     - R15 and R16, ``routing`` and ``drc`` at the slice
   * - R41
     - Extraction in the ECO's timing session reordered every wire of the
       database and dropped the router's patches, so the saved database
       differed from release 1.1 in every net.
     - medium
     - The ECO's routed database is written before extraction and kept only
       after the timing check. The top's ECO database is written by a session
       that does not extract, and its DEF and netlist are compared with
       release 1.1's byte for byte.
     - R15 and R16, ``frozen`` at both levels and the DEF comparison of
       ``make eco-top``
   * - D1
     - The bitmap is updated six cycles after S0, against a limit of seven.
       Had placed timing at 32 windows needed a stage after S2's owner
       compare and another for S3's state muxes, the update would come eight
       cycles after S0. A stage at S3 without a bypass lets the next segment
       of a connection read its binding before the decision of the segment
       ahead of it, so that segment stalls, which is not an allowed stall, or
       takes a second window.
     - high
     - At most one stage may be added between S0 and S6, a stage around S3
       carries a bypass, and a builder stage lies outside the latency path.
       As built no stage is added, because the derivative's placed timing
       met with +86.7 ps at SS (R17).
     - ``make latency-w32`` (6 cycles against at most 7) and the 32-window
       bench's ``stream`` run, which also requires no stall for windows,
       both in CI (``make test-w32``)
   * - D2
     - A macro row of 187.4 um in a 190 um outline fixed at synthesis leaves
       2.6 um. Had the congestion map called for 4 um more in each builder
       channel, neither the outline nor the die could have taken it.
     - medium
     - The outline is fixed only after a trial placement and global route
       have set the channel widths. The channels keep 30 and 12 um, and the
       outline is 187.488 x 98.280 um.
     - R17 (``runs/r17_w32_trial.rst``), trial global route with no overflow
       and the builder channels the least loaded
   * - D3
     - Written into the shared RTL, release 1.2's FLUSHES patch or a timing
       fix of the derivative would move the base that release 1.2's patch
       and the recorded digests are taken against.
     - medium
     - The derivative is built from a copy in ``build/w32/src``, which holds
       the frozen RTL with ``eco/flushes/rtl.patch``,
       ``eco/column_grant/rtl.patch`` and ``w32/rtl.patch`` applied, and
       ``rtl/`` is not changed for it.
     - ``make synth-digests`` in CI (release 1.1's synthesized netlists of
       both levels against ``eco/release_1_1.md5``, release 1.2's patched
       slice against ``eco/release_1_2_synth.md5``)
   * - D4
     - Both releases harden a slice named ``lro_slice`` with different
       contents, so a merge or library that holds both keeps one of them
       without an error, and a top build can pick up the other release's
       abstract.
     - medium
     - The derivative's slice is hardened as ``lro_slice_w32``, and each
       level's views carry its own name.
     - ``make w32-gds-names`` on the merged top GDS of R18 and R23: eight
       placements of ``lro_slice_w32`` and no ``lro_slice`` (seen failing on
       release 1.2's top GDS); ``make w32-views`` writes every view under
       the level's name (R23, ``runs/r23/views_manifest.txt``)
   * - R42
     - Eight slices each hold eight timed-out 16-beat aggregates, and
       ``dma_ready`` then stays high. At the owner's aggregate end two grants
       are already in flight and open its next aggregate, so the column
       changes hands only after the 16-beat throttle has cut the owner to
       one beat in three. Every stage holds its source to the aggregate end,
       so ``dma_valid`` is low in 336 of the 1,344 cycles in which two or
       more columns hold beats, and the two slices of a column differ by 32
       beats.
     - high
     - The end is seen at the capture, with one grant in flight. At a
       switch that grant's beat is parked beside the column buffer and
       enters it when its slice owns the column again, so the column changes
       hands at the owner's first aggregate end after the waiting slice is
       owed. The throttle is gone. The mend is ``eco/column_grant/rtl.patch``,
       applied to the copies of release 1.2 and the derivative.
     - ``make merge-stage-test`` in CI (one stage between two slice models,
       seen failing on release 1.1's stage); bench run ``handover`` (seen
       failing before the mend: 336 idle cycles, differences of 32 beats;
       after it: none, and at most 16 beats)
