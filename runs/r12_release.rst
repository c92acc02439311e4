====================================================
R12 Ring clock taps, flat timing met, closing pass
====================================================

R11 left one item open: the project's flat timing of the top with all slice
netlists and parasitics missed hold by 3.6 ps at FF inside slices 3 and 7.
This run found the cause at the top, changed the top's clock stage (commit
22faf1f), and built both levels from a clean checkout with an empty build
folder in one ``make -j2 signoff model THREADS=8 SIGNOFF_FLAGS=--record``
(the closing pass). Every stage ran with eight threads.

Before the closing pass, the same commit rebuilt the top alone from its tree
stage in the working build folder, on R10's slice, for an early answer
(stage by stage, sign-off ``-j 6`` without ``--record``, and ``make
flat-timing``). The closing pass then rebuilt the slice from synthesis: its
stage reports, databases, netlist and DEF are byte for byte those of R10, and
its sign-off figures are R10's. The top's databases, netlist and DEF from its
tree stage on are byte for byte those of the early build; the GDS and SPEF
files of both levels differ only in their time stamps. The figures below are
the closing pass's unless a line says otherwise.

Cause of the flat hold miss
===========================

``runs/r12/flat_ring_path_r11.txt`` holds the worst flat path of R11 with its
clock paths expanded, the same path in the slice alone, and the slew at the
slices' clock pins. The path is a scan hop inside slice 3 from
``u_regs.u_counters.shadow_q[136]`` to ``ring_out_reg[7]/SI``, both on
``ring_clk``. In the slice the ``ring_clk`` port feeds two buffers apart: the
tree's root towards the counter shadow's gate (launch) and the delay chain of
the register tree (capture). Common clock path pessimism is removed only up
to the point where the two paths part, which is the top's net into the
slice's pin.

.. list-table::
   :header-rows: 1

   * - ``shadow_q[136]`` to ``ring_out_reg[7]/SI``, FF
     - slice alone
     - flat, R11
   * - slew at the two buffers behind the port
     - 19.1 and 20.5 ps
     - 184.3 and 189.6 ps
   * - wire delay to them from the last common pin
     - 8.1 and 8.9 ps
     - 55.2 and 62.8 ps (from the top's leaf ``clkbuf_1_1_2_ring_clk``)
   * - their cell delays
     - 15.8 and 17.6 ps
     - 28.2 and 31.1 ps
   * - capture minus launch clock, after pessimism removal
     - 17.2 ps
     - 25.3 ps
   * - slack
     - +4.5 ps
     - -3.6 ps

The tree builder had put the ``ring_clk`` pins of four slices on one leaf:
``clkbuf_1_1_2_ring_clk`` at x = 388 um drove slices 2, 3, 6 and 7, whose
pins lie at x = 367 and 513 um, and ``clkbuf_1_0_2_ring_clk`` drove slices 0,
1, 4 and 5 and one clock gate of the top. In the top's sign-off view the
``ring_clk`` pins saw 34 to 188 ps of slew at FF, the ``clk`` pins 21 to 28
ps; the ``clk`` pins hang on taps at the spine beside them. Inside the slice
the difference between launch and capture grows with that wire and slew, by
the 5% timing derate on each side and by the slower edges at the two
buffers. The ``clk`` paths inside the slices were not affected: flat timing
read them at +1.0 ps against +0.4 ps alone (``runs/r12/flat_clk_hold_r11.txt``),
so the slice was left as it is.

Change
======

The top's clock stage now hangs each column's ``ring_clk`` pins on a tap of
their own at the spine between them, as the ``clk`` pins are, fed from the
leaf that fed them, with a repeater every 60 um of the way
(``ring_repeater_step`` in the top's setup). The stage reported::

   [INFO FLW-0067] ring_clk column 0: tap at 73.7 um, 1 repeaters from clkbuf_1_0_2_ring_clk, 2 pins
   [INFO FLW-0067] ring_clk column 1: tap at 220.2 um, 1 repeaters from clkbuf_1_0_2_ring_clk, 2 pins
   [INFO FLW-0067] ring_clk column 2: tap at 366.6 um, 0 repeaters from clkbuf_1_1_2_ring_clk, 2 pins
   [INFO FLW-0067] ring_clk column 3: tap at 513.1 um, 2 repeaters from clkbuf_1_1_2_ring_clk, 2 pins

``runs/r12/flat_ring_path_r12.txt`` holds the same readings on the new top.

.. list-table::
   :header-rows: 1

   * - figure
     - R11
     - R12
   * - ``ring_clk`` slew at the slice pins, FF
     - 33.2 to 187.8 ps
     - 15.0 to 17.0 ps
   * - ``shadow_q[136]`` to ``ring_out_reg[7]/SI`` in slice 3, flat, FF
     - -3.6 ps
     - +5.6 ps
   * - flat hold at FF, worst
     - -3.6 ps (TNS -17.3 ps), ``ring_clk`` in slices 3 and 7
     - +1.1 ps, ``clk``, ``s3_address[40]/SI`` inside slice 2
   * - flat hold at SS, worst
     - +8.4 ps
     - +17.3 ps
   * - flat setup at SS
     - +4.1 ps (inside the slice)
     - +4.1 ps (inside the slice)

The slice's figures are R10's, since it was rebuilt the same. The ``ring_clk``
registers of the top moved with the change: at the tree stage their spread at
SS grew from 7.9 to 55.6 ps and at FF fell from 35.5 to 8.0 ps. That was not
traced further; the hold repair took it, and sign-off's ``ring_clk`` port
skew at SS is 51.9 ps against its 250 ps bound.

Closing pass
============

The pass ran on a clean clone of commit 22faf1f with an empty build folder,
with the early build's last top stages and its sign-off running beside it
until 2:19. Times are from the start, read from the stage logs.

.. list-table::
   :header-rows: 1

   * - step
     - end
     - result
   * - synthesis of both levels
     - 0:01
     - 28,953 cells a slice and 16,862 at the top, as before
   * - slice, floorplan to global route
     - 0:11
     - byte for byte R10's
   * - slice, detailed route
     - 1:00
     - 12,491, 2,035, 1,374, 64, 8, 8 and 0 markers, in 47 minutes
   * - slice, final, GDS and views
     - 1:02
     -
   * - slice, whole sign-off (``-j 8 --record``), beside the top's build
     - about 1:30
     - ``SIGNOFF PASS lro_slice: 28 passed``; ``runs/signoff.csv`` unchanged,
       since every figure equals R10's
   * - top, floorplan to global route
     - 1:19
     - no overflow
   * - top, detailed route
     - 1:59
     - 9,191, 1,288, 839, 81, 5, 4 and 4 markers, in 38 minutes
   * - top, routed ECO (``route_eco``)
     - 2:45
     - before: setup +96.9 ps, hold -10.3 ps at
       ``u_regs.reg_write_data[10]/D`` (``ring_clk``, from ``ring_in``); 59
       hold buffers at 39 endpoints and 183 slew buffers (worst 376.7 ps on
       ``_11703_``); route again 10,081, 1,406, 889, 53, 4, 4 and 0 markers,
       in 43 minutes
   * - top, swap, final and GDS
     - 2:47
     - two drivers to their SLVT twins: ``_21192_`` OA222x2 for 322.9 ps and
       ``_15451_`` AO221x2 for 303.9 ps
   * - top, whole sign-off (``-j 8 --record``)
     - 3:21
     - ``SIGNOFF PASS lro_top: 30 passed``; five top figures changed in
       ``runs/signoff.csv``
   * - own checks
     - 3:31
     - all pass (below)
   * - views
     - 3:31
     - stopped: ``STA-0164`` syntax error in a Liberty copy
   * - models (``make model``, beside the rest)
     - 0:03
     - window protocol (3,226,572 states), pipeline safety (3,420,126) and
       pipeline liveness (76,334) pass

The views step runs one OpenROAD session a mode and level, and each wrote its
copies of the kit's sequential Liberty views, with one arc condition taken
out, into one shared folder. Under ``make -j2`` the func and shift sessions of
the slice wrote the same files at once and one read a half-written copy.
Commit 191d95c gives each session a folder of its own, and ``make -j2 views
THREADS=8`` then wrote all 23 views from the pass's databases in 2.5 minutes
(``runs/r12/views_manifest.txt``). No sign-off input changed.

``runs/r12/lro_slice_signoff.txt`` and ``runs/r12/lro_top_signoff.txt`` hold
the verdict lines of both whole runs, with their notes.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - R11, second pass with its swap
     - R12
   * - setup at SS
     - +95.5 ps
     - +82.1 ps (``dma_ready`` to ``u_dma_output.u_gate_skid.u_icg/ENA``)
   * - hold at SS, TT and FF
     - +9.7, +13.3 and +6.7 ps
     - +23.0, +14.8 and +7.2 ps
   * - port skew at SS, ``clk`` and ``ring_clk``
     - 29.8 ps and 38.3 ps (first pass)
     - 21.0 ps against 62.5 ps and 51.9 ps against 250 ps
   * - clock slew at TT
     - 58.4 ps
     - 59.8 ps at ``east_seg_desc[13]/CLK`` against 60 ps
   * - worst slew at SS
     - 296.9 ps
     - 291.1 ps at ``_20308_/A``
   * - static IR drop (sign-off)
     - 1.456% VDD and 1.274% VSS
     - 1.456% VDD and 1.274% VSS
   * - cells, area and SLVT share (``make measure``)
     - 27,800, 4,738.4 um2, 11.48%
     - 27,897, 4,747.7 um2, 11.45%
   * - ``clk`` insertion and spread at SS and FF (routed)
     - 585.8 and 365.6 ps, 47.6 and 31.3 ps
     - 592.5 and 371.4 ps, 46.3 and 37.9 ps
   * - ``ring_clk`` insertion and spread at SS and FF (routed, top's own registers)
     - 396.4 and 255.6 ps, 57.2 and 5.5 ps
     - 384.4 and 243.8 ps, 73.7 and 21.9 ps
   * - hold buffers
     - 6,059, 4,790 on scan hops
     - 6,135, 4,794 on scan hops

Own checks of the pass (``runs/r12/own_checks.txt``):

- ``make scan-flush-lro_slice``: 12 chains pass in 734 shift cycles;
  ``make scan-flush-lro_top``: 104 chains in 970 shift cycles.
- ``make fourstate-lro_slice`` and ``make fourstate-lro_top`` pass.
- ``make latency``: 17 segments, at most 6 cycles from the slice input to the
  bitmap.
- ``make flat-timing``: setup +4.1 ps at SS (inside a slice), hold +17.3 ps
  at SS and +1.1 ps at FF in func mode, +12.2 and +1.1 ps in shift mode; no
  driver without parasitics.
- ``make own-ir``: worst slice ``g_slice[7].u_slice`` on VDD at 8.710 mV
  (1.244%) and ``g_slice[0].u_slice`` on VSS at 8.205 mV (1.172%) against 3%,
  an estimate with the SRAMs at their fixed figures.
- ``make check-floorplan-lro_top`` passes.
- ``make measure``: the slice's figures are R10's (5,804 hold buffers, 4,880
  on scan hops, SLVT 8.37%); the top's are in the table above.

Release runs
============

Each level's release run ran on the closing pass's databases in a folder of
its own (``signoff run signoff/NAME.toml --release -j N --out
build/signoff_release/NAME``, in the clone):

.. code-block:: text

   SIGNOFF PASS lro_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lro_top: 31 passed; not applicable: frozen, antenna, faults

Both compared their figures with ``runs/signoff.csv`` as the pass had written
it (``record``, 20 of 20 items) and met the outline goals. The full output is
in ``runs/r12/lro_slice_release.txt`` and ``runs/r12/lro_top_release.txt``.
With ``signoff/pending`` empty, the release bar is met at both levels.

.. figure:: images/r12_lro_top_routed.png

   The routed top of R12, without its supply nets (``make route-images-lro_top``
   on the closing pass's database).

Later commits
=============

Commit 39757fa moved the nearest-column loop, which the ring taps had
repeated, into a procedure of the top's clock stage. The stage, run again on
the same inputs in a scratch build folder, wrote a database with the same
checksum as the closing pass's. Commit 191d95c changed only the views step,
and the next commit only a comment of the kit file.

Rerun of ``make signoff`` at the release commit
===============================================

``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran again at commit
443403c on the closing pass's build folder, with the stage outputs touched in
stage order so that no stage was rebuilt. The slice's whole run ended in
``SIGNOFF PASS lro_slice: 28 passed``. The top's started beside it, since both
GDS files stood, and failed its ``levels`` check ("no run of its own has judged
this GDS"): the slice run had emptied its folder and not yet judged its GDS
again. Commit ee19ffc makes the top's sign-off wait for the slice's (design
review R32). The top's whole run alone then (``signoff run
signoff/lro_top.toml -j 13 --record``) ended in ``SIGNOFF PASS lro_top: 30
passed``, and ``runs/signoff.csv`` did not change. The own checks and views
of this rerun were not run to the end: a touched Liberty stamp made the slice
stale, and the rebuild that started was stopped.

Not done in this run
====================

- The slice was not rebuilt with more hold margin, nor were its scan chains
  ordered along the tree's leaves after the tree. Its scan hops stand as in
  R10 (4,880 of its 5,804 hold buffers), and flat hold inside it has 1.1 ps
  to spare at FF.
- The slice's setup slack stays at +4.1 ps (R10); the path and its two
  fanout buffers are described in ``runs/r11_closure.rst``.
- A bound on wire length at global route, and a comparison of the flow's
  wire resistance with extraction, were not tried.
