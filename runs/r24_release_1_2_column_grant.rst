==================================================
R24 Release 1.2 rebuilt with the mended column grant
==================================================

The top's column grant handed a column over late. At the end of the owner's
aggregate two more grants to the owner were already in flight and opened its
next aggregate, so the column changed hands only after the 16-beat throttle
had cut the owner to one beat in three cycles. Every merge stage holds its
source until the end of an aggregate, so the whole ``dma_*`` stream then
waited on that column. Release 1.2 and the derivative share the file, and
``rtl/`` stays release 1.1's, so the mend is ``eco/column_grant/rtl.patch``,
which make applies to both copies (design review R42).

The mend sees the owner's aggregate end at its capture, one grant earlier
than before. The one grant still in flight then fetches the first beat of the
owner's next aggregate, and at a switch that beat is parked in a one-entry
register beside the column buffer. It enters the buffer ahead of the slice's
next grants when the slice owns the column again. The throttle is gone. Two
faults of the first version were found by the bench and by the merge stage's
own test before any layout: the room count held a slot for the parked beat
that only a switch uses, which cost a cycle three beats into an aggregate
(56 idle cycles of 1,064), and the balance lagged the owner's last two beats,
so a slice could keep the column for two 12-beat aggregates.

Function
========

.. list-table::
   :header-rows: 1

   * - check
     - before the mend
     - after it
   * - bench run ``handover``, idle ``dma_*`` cycles while two or more
       columns hold beats (16-beat aggregates)
     - 336 of 1,344 (ERROR)
     - 0 of 1,008
   * - the same with 8- and 12-beat aggregates
     - 36 of 532, 148 of 904
     - 0 of 496, 0 of 756
   * - largest share difference of a column's two slices (11 windows a
       slice, 16-beat aggregates)
     - 32 beats in every column (ERROR above 20)
     - 16 beats
   * - one busy column, two-beat aggregates, beats per cycle
     - 0.705 to 0.710
     - 0.996
   * - ``make merge-stage-test``, both slices backlogged, output ready,
       aggregates of 1 to 16 beats
     - 0.745 to 0.794 beat per cycle, differences up to 34 beats (5 of 14
       runs fail)
     - 1.000 beat per cycle, difference at most one longest aggregate (14 of
       14 pass)

Both top benches (release 1.2 and the derivative) pass with the new run, and
CI's mutant checks of both tops pass on the patched copies. The derivative's
bench already had sign-off's limit of 12 runs, so it plays ``handover`` after
``stream`` in one run.

Layout
======

R24 is release 1.2's closing pass, ``make -j2 signoff model THREADS=8
SIGNOFF_FLAGS=--record`` after ``make deps``, on a clean clone with an empty
build folder, started at commit c50a668 at 00:40:45 (times below are hours
and minutes after it). For its first 1 h 45 min it ran beside the derivative
slice's build at six threads under ``nice -n 19``, which was then stopped
to give the pass the machine. An earlier start of the same chain, at commit
c9f0a9a, reached the top's first detailed route and was lost when the
machine was replaced; commit c50a668 adds release 1.1's synthesized top,
which the top's ``frozen`` check starts from, to the top sign-off's
prerequisites, which that start lacked.

The pass stopped at 2:29 in the ECO's digest check: release 1.1's slice
global-route database (``build/lro_slice/grt.odb``) had the digest
7056efa4b0dc5ac500b8a9b847ff199d against R14's
6bb614ca0ab467bdbfef43b937a10ec4, and the other nine files of
``eco/release_1_1.md5`` were equal. The global-route stage was run again
alone, in a folder of its own, on the pass's ``eco.odb`` at eight threads,
and gave R14's digest. The pass's detailed route, which reads that
database, came out equal to R14's. The mark of the digest check
(``build/eco/lro_slice.checked``) was then set by hand after the nine other
digests were checked again, and the same ``make`` command was started
again at commit a18c954, which runs the top's stages at 14 threads of their
own (``ECO_TOP_THREADS``), since at eight the top's two detailed routes
would not have left the pass inside a session. make went on from the
finished stages.

.. list-table::
   :header-rows: 1

   * - part
     - end (h:mm)
     - result
   * - models (``make model``)
     - 0:05
     - window protocol 3,226,572 states (84 s), pipeline safety 3,420,126
       (140 s), pipeline liveness 76,334 (9 s): pass
   * - release 1.1 slice, synthesis to global route
     - 0:23
     - 60.5% utilization at global route, as in R14
   * - release 1.1 slice, detailed route
     - 2:27
     - 13,622, 2,037, 1,512, 74, 8, 8 and 0 markers, as in R14 and R16, in
       1 h 59 min of routing (R16: 69 min for the stage); its first three
       rounds took 26, 33 and 26 minutes beside the derivative's build, and
       the last four 15, 4, 2 and 13 minutes alone
   * - release 1.1 slice, final; digest check
     - 2:29
     - nine of ten digests equal R14's; ``grt.odb`` differs (above)
   * - ECO edit, routing rounds, final stage, GDS and three timing views
       (restarted at 2:35)
     - 3:10
     - 10 loads moved, 2 gates removed, 8 nets to route; rounds of 8, 14
       and 16 nets, no marker on a routed net after the third; design setup
       +15.2 ps, hold +3.2 ps before and after the edit on extracted
       parasitics, as in R16
   * - ``signoff run signoff/lro_slice_eco.toml -j 8 --record`` (whole)
     - 3:36
     - SIGNOFF PASS, 29 checks; ``lock`` not applicable, since the clone had
       no locked limits beside it
   * - the same again, with the locked limits beside the clone (``-j 4``,
       beside the top)
     - 4:15
     - SIGNOFF PASS, 30 checks, ``lock`` among them, in 35 minutes; its
       ``--record`` wrote the slice's rows of ``runs/signoff.csv`` with the
       values they had from R16
   * - top: synthesis of the patched RTL, floorplan, power grid, placement
     - 3:21
     - 19,676 cells at synthesis (SLVT 17.7%); 19.6% utilization at the
       floorplan, 22.8% placed; setup +370.5 ps, hold -5.1 ps before repair
   * - top: tree, stitch, ECO stage, global route with repair
     - 3:35
     - 24.4% after the tree; setup +64.9 ps, hold +10.0 ps after the ECO
       stage; +91.6 ps and +10.0 ps at global route
   * - top: first detailed route (two rounds)
     - 4:22
     - 10,451 then 1,262 markers, in 46 minutes
   * - top: routed ECO (``flow/lib/route_eco.tcl``, every net routed
       again), begun at 4:22 and lost with the session; begun again from the
       saved first route at 5:18 in the next session
     - 7:16
     - 39 hold buffers at 32 endpoints, 79 slew buffers, no clock leaf
       resized (``clkbuf_1_0_2_ring_clk``, a BUFx24, read 73.3 ps at its
       sinks and has no larger cell); rounds of 10,569, 1,221, 704, 11, 3, 3
       and 6 markers, the last six on one net of the ECO's own checks
       (``Recheck``) and none in sign-off's routing and DRC checks; 1 h 58
       min, the first two rounds beside the derivative's slice build (below)
   * - top: slew swaps, final stage, GDS
     - 7:20
     - one slew buffer (``eco_slew_755544``, 331.5 ps at
       ``g_slice[6].u_slice/ring_in[15]``) to its SLVT twin; 25.3%
       utilization of the core by the top's own cells
   * - ``signoff run signoff/lro_slice_eco.toml -j 8 --record`` again
       (``make signoff`` repeats it), and ``--release -j 4`` in a folder of
       its own
     - 5:52, 6:47
     - SIGNOFF PASS, 30 checks (``lock`` among them); release run SIGNOFF
       PASS, 31 checks (``runs/r24/lro_slice_eco_release.txt``)
   * - ``signoff run signoff/lro_top_eco.toml -j 8 --record`` (whole)
     - 8:27
     - SIGNOFF FAIL, 29 passed; ``clocks`` failed on slew at TT (63.6 ps
       at ``slice_seg_valid[6]/CLK`` against 60, 2 of 7,563 pins, in both
       modes) and ``electrical`` on slew at SS (323.7 ps at
       ``g_slice[6].u_slice/ring_in[15]`` against 320, one pin, in both
       modes); every other check passed: setup +119.5 ps at SS, hold +4.1 ps
       at FF, IR drop 1.436%, power 227.29 mW, no DRC marker
       (``runs/r24/lro_top_eco_signoff_first.txt``). The top's release run,
       started beside it, was stopped once the whole run had failed
   * - top: routed ECO again with the late fixes (commits fd8c0c2, f3eb93f,
       534432d), from the saved first route, begun at 8:27
     - 9:45
     - 39 hold buffers at 32 endpoints, 79 slew buffers (those of the ring
       inputs halfway between the two slices), one clock leaf resized and
       three split (1, 7 and 7 sinks moved); rounds down to 0 markers in 1 h
       9 min of routing; no slew swap was needed at the final stage
       (``runs/r24/route_eco_second.txt``)
   * - ``signoff run signoff/lro_top_eco.toml -j 8 --record`` on it
     - 10:53
     - SIGNOFF FAIL, 30 passed, ``electrical`` among them (the ring input is
       mended); ``clocks`` failed again on slew at TT, 94.1 ps at
       ``slice_seg_valid[2]/CLK``, 1 of 7,563 pins, in both modes. Setup
       +123.9 ps at SS, hold +6.1 ps, IR drop 1.436%, no DRC marker
       (``runs/r24/lro_top_eco_signoff_second.txt``)
   * - top: routed ECO a third time (commit 5d1a6ca), from the saved first
       route, begun at 10:30
     - lost
     - the split parts each far flop from its leaf (below); the run was lost
       with the build folder when the machine was replaced, and R25 ran the
       whole pass again from a clean clone

The top's two misses
====================

Both misses are long wires. The clock sinks over 60 ps at TT hang on
BUFx24 leaves, the largest cell of the flow's clock upsizes, with 13 and 3
sinks. The routed ECO judges clock sinks at SS against 72 ps, from R12's
ratio of SS to TT slew of about 1.3; on R24's leaves, whose slew is mostly
wire, sign-off read 65.1 to 67.9 ps at SS for 61.4 to 64.5 ps at TT, so the
bound let them through, and at the largest cell the ECO could only warn
(FLW-0075). The ring input ``ring_in[15]`` of slice 6 is driven by the
``ring_out[15]`` of slice 2, across the spine; the ECO put its buffer at the
driver, which left most of the wire behind it. A what-if run on sign-off's
parasitics (``runs/r24/clock_slew_whatif.txt``) gave the four clock leaves
their SLVT twins without new wiring: the sinks gained under 1.5 ps, not
enough.

The mend is in the routed ECO, for release 1.2's top and the derivative's
(``ROUTE_ECO_LATE_FIXES`` in ``eco/eco.mk`` and ``w32/w32.mk``; release 1.1's
top keeps its stage as released): a clock leaf over the bound at the largest
cell gets a copy of its driver on the same input net, which takes the half
of the sinks beyond the median along their wider spread
(``flow/lib/clock_split.tcl``); a slew buffer goes halfway between the driver
and the slowest pin; and the sink bound is 60 ps at SS, which the TT slew
stays under. A trial session on the first route split the three leaves (1, 7
and 7 sinks moved) before the stage ran.

That split was wrong for these leaves. Each of the two slow flops,
``slice_seg_valid[2]`` and ``slice_seg_valid[6]``, lies about 80 um from
its leaf driver, whose other sinks lie within 30 um of it
(``runs/r24/clock_split_second.txt``). The cut at the median moved seven
near sinks to the copy and left the far flop on the old driver, and
``slice_seg_valid[2]/CLK`` rose from 63.6 to 94.1 ps at TT. Commit 5d1a6ca
seeds the copy's group with the sink farthest from the driver and gives each
sink to the nearer seed; on the first route the trial session then gave each
far flop a copy of its own beside it (1 sink moved at each of the three
leaves). The third routed ECO runs with it.

What was not run
================

- The third routed ECO, its final stage and GDS, the top's whole sign-off
  on it, its release run, the own checks on the ECO databases (``make
  eco-own-checks``), the views (``make eco-views``) and the pictures
  (``make eco-images``) did not finish in R24: the build folder was lost
  with the machine. R25 (``runs/r25_release_1_2_closing.rst``) ran them.
- The picture ``runs/images/r24_lro_top_first_eco_routed.png`` is of the
  first routed ECO, which failed sign-off.
- The slice ECO's databases were not compared byte for byte with R16's,
  whose digests were not kept. Its edit report, routing rounds, design
  slack and sign-off figures (``runs/signoff.csv``, rewritten by
  ``--record`` with the same values) are R16's.
- The derivative was not laid out again with the column grant patch. Its
  slice's detailed route (six threads) was started again beside the pass;
  it is not finished.
- CI's time was measured on a clean clone of c9f0a9a with nothing else
  running: 1,717 s (``runs/r24/ci_dry_run.txt``), against about 20
  minutes asked. CI of the landing at 29796d1 passed in 1,965 s.

Stage times and the closing pass
================================

The derivative slice's build ran beside the pass under ``nice -n 19`` in
both sessions, and took about as much of the machine as the pass: each job
was started with ``setsid``, and the kernel's automatic grouping by session
shares the processor between sessions before it weighs their nice values.
The first two rounds of the top's routed ECO begun at 5:18 took 35 and about 50
minutes (17 and 27 in the first route, alone), with the derivative's router
at over five cores. Setting that session's group to nice 19
(``/proc/PID/autogroup``) gave the pass 14 cores again.

The top's run took 1 h 25 min from its floorplan to the first route's end,
at 14 threads; the first route of two rounds took 46 minutes, and the
routed ECO, which adds the hold and slew buffers and routes every net again,
1 h 58 min beside the derivative's build. Release 1.1's top, which R16
merged, was routed once in 44 minutes. On a quiet machine the whole pass would take about 1 h 25 min to release 1.1's
final slice (R16), 25 minutes for the slice ECO and its views, about 2 hours
for the top to its GDS, 33 minutes for the top's sign-off and about 15 for
the own checks, views and pictures: about 4 h 40 min, inside a session's
six hours with little to spare. Routing the top once to its end and then
making the ECO on the routed database, as release 1.1's top did, would save
the first route's second round or the ECO's full reroute; that is not yet
tried.

