===========================================================
R25 Release 1.2 with the column grant: the closing pass
===========================================================

R24 laid release 1.2's top out again from the patched RTL and failed the
top's sign-off on clock slew after two routed ECOs
(``r24_release_1_2_column_grant.rst``). Its third routed ECO, with commit
5d1a6ca's split of clock leaves, was lost with the build folder when the
machine was replaced. R25 is the whole closing pass again, at commit
55c9200, from a clean clone with an empty build folder on the new machine:
``make deps``, then ``make -j2 signoff model THREADS=8
SIGNOFF_FLAGS=--record``, started at 12:32:16 by the machine's clock (times
below are hours and minutes after it). Both levels pass sign-off.

The derivative's whole pass (``make signoff-w32 THREADS=6``) ran beside it
from 0:13, once release 1.1's slice had written its global-route database.
Its session's group had nice 19 (``/proc/PID/autogroup``) until the top's
whole sign-off had passed, and nice 5 after it.

Layout and sign-off
===================

.. list-table::
   :header-rows: 1

   * - part
     - end (h:mm)
     - result
   * - models (``make model``)
     - 0:04
     - window protocol 3,226,572 states (69 s), pipeline safety 3,420,126
       (106 s), pipeline liveness 76,334 (8 s): pass
   * - release 1.1 slice, synthesis to global route (alone)
     - 0:11
     - synthesis, placement, tree, stitch, repair and global-route
       databases equal to R14's digests
   * - release 1.1 slice, detailed route (eight threads, beside the
       derivative's slice build)
     - 1:01
     - 13,622, 2,037, 1,512, 74, 8, 8 and 0 markers, as in R14, R16 and
       R24, in 47.5 min of routing
   * - release 1.1 slice, final; digest check
     - 1:02
     - all ten digests of ``eco/release_1_1.md5`` equal R14's
       (``runs/r25/digest_check.txt``); the check went on unaided
   * - slice ECO: edit, routing rounds, final stage, GDS, three timing
       views
     - 1:22
     - routing rounds of 8, 14 and 16 nets, no marker on a routed net after
       the third, as in R16 and R24
   * - ``signoff run signoff/lro_slice_eco.toml -j 8 --record`` (whole)
     - 1:33
     - SIGNOFF PASS, 30 checks, ``lock`` among them; its record wrote the
       slice's rows of ``runs/signoff.csv`` with the values they had
   * - top: synthesis of the patched RTL, floorplan, power grid, placement
     - 1:28
     - 19,676 cells at synthesis; 19.6% utilization at the floorplan, 22.8%
       placed, as in R24
   * - top: tree, stitch, ECO stage, global route with repair
     - 1:35
     - 24.4% after the tree, 25.1% at global route, as in R24
   * - top: first detailed route (14 threads)
     - 1:51
     - 10,451 then 1,262 markers, as in R24, in 15 min of routing
   * - top: routed ECO (``flow/lib/route_eco.tcl`` with the late fixes of
       commits fd8c0c2 to 5d1a6ca; every net routed again)
     - 2:23
     - 39 hold buffers at 32 endpoints, 79 slew buffers, one clock leaf
       resized, three BUFx24 leaves split with one sink moved from each:
       the two far flops ``slice_seg_valid[2]`` and ``[6]`` each sit
       beside a copy of their leaf driver (``runs/r25/route_eco.txt``);
       rounds of 10,679, 1,310, 691, 17, 6, 6 and 0 markers in 29.5 min of
       routing
   * - top: slew swaps, final stage, GDS
     - 2:25
     - no slew swap needed; 25.3% utilization of the core by the top's own
       cells
   * - ``signoff run signoff/lro_slice_eco.toml --release -j 3`` in a
       folder of its own, beside the top
     - 2:29
     - SIGNOFF PASS, 31 checks, ``record`` 20 of 20
       (``runs/r25/lro_slice_eco_release.txt``)
   * - ``signoff run signoff/lro_top_eco.toml -j 8 --record`` (whole)
     - 3:02
     - SIGNOFF PASS, 31 checks (``runs/r25/lro_top_eco_signoff.txt``):
       clock slew at most 58.73 ps at TT (``slice_seg_valid[5]/CLK``, 0 of
       7,563 pins over 60), signal slew at most 276.6 ps at SS; setup
       +122.4 ps at SS, hold +6.2 ps at FF, +16.7 ps at TT and +31.1 ps at
       SS; IR drop 1.436% VDD and 1.257% VSS; power 227.31 mW; no DRC
       marker on the deck's 272 windows. Its record wrote the top's rows of
       ``runs/signoff.csv`` with the new layout's figures
   * - ``make eco-own-checks`` (in the pass)
     - 3:08
     - stopped in the top's measurement: it read the slice's timing views
       from release 1.1's build folder (``build/lro_slice/abstract``),
       which a release 1.2 pass does not write. R16's measurement of the
       same top had read release 1.1's slice views, which its pass had
       built. Commit 73f519f gives the measurement the build folder of its
       configuration (``lro_top_MEASURE_ROOT``)
   * - ``make eco-own-checks THREADS=6`` again at commit 73f519f (no stage
       rebuilt)
     - 3:29
     - all pass (``runs/r25/own_checks.txt``): scan flush through 12 slice
       and 104 top chains; four-state reset at both levels; flat timing of
       the top with all eight slice netlists, setup +15.2 ps at SS, hold
       +26.3 ps at SS and +4.8 ps at FF in func mode, hold +26.3 and +4.8
       ps in shift mode; IR at 1.25 times the workload's power, worst slice
       position 1.220% VDD (slice 7) and 1.143% VSS (slice 0) against 3%;
       the top's floorplan check; latency 6 cycles for each of 17 segments.
       The top's measurement: 26,710 cells, 25.27% utilization, SLVT 13.18%
       of cells, clock insertion 570.0 ps at SS with 42.2 ps of skew over
       7,383 registers, 1,842 hold buffers
   * - ``make eco-views eco-images THREADS=4``
     - 3:34
     - all 25 views and their manifest (``runs/r25/views_manifest.txt``),
       the pictures; the routed top is
       ``runs/images/r25_lro_top_routed.png``
   * - ``signoff run signoff/lro_top_eco.toml --release -j 6`` in a folder
       of its own, begun after the whole run
     - 3:43
     - SIGNOFF PASS, 32 checks, ``record`` 20 of 20
       (``runs/r25/lro_top_eco_release.txt``)

The views' manifest says that the checkout had uncommitted changes: the
``--record`` of the whole runs had rewritten ``runs/signoff.csv`` in the
clone, which is the only file that differed from commit 73f519f.

The clock leaves
================

The routed ECO read the same four slow clock leaves as R24's did on the
same first route (73.3, 64.6 and 67.7 ps at the sinks of three BUFx24
leaves, 62.3 ps at a BUFx16f, which it resized). It split each of the three
with commit 5d1a6ca's seeding: the sink farthest from the driver seeds the
copy's group and every sink joins the nearer seed. At each leaf one sink
moved: ``slice_seg_valid[2]`` and ``slice_seg_valid[6]``, about 80 um west
of their leaves, now hang on copies placed within 1 um of them, and the
clock gate ``u_regs.u_counters.u_gate_shadow.u_icg``, 118 um west of the
ring clock's leaf, on its own copy within 1 um of it (``runs/r25/route_eco.txt``). At
sign-off the worst clock pin read 58.73 ps at TT (``slice_seg_valid[5]``,
on an unsplit leaf) against R24's 63.6 and 94.1 ps.

What was not run
================

- The slice ECO's databases were not compared byte for byte with R16's or
  R24's, whose digests were not kept. Its routing rounds and sign-off
  figures are R16's, and its netlist, timing models, abstract and scan
  description have R16's view digests. Its GDS, SPEF and SDC views differ
  from R16's by digest; R16's files are not kept, so their content was not
  compared.
- ``make signoff`` ran the slice's whole sign-off once, as the first step of
  the pass, and the top's once; neither was repeated.
- CI's time was not measured again; it stands as in R24.

Stage times
===========

Release 1.1's slice routed in 47.5 min at eight threads, against 69 min in
R16 and 1 h 59 min in R24, where the derivative's router shared the
machine at full weight. The top's first route took 15 min and its routed
ECO's 29.5 min at 14 threads, against 46 min and 1 h 9 to 1 h 58 min in
R24. The derivative's build beside it, in a session group of nice 19,
took only what the pass left. From the clean clone to the views the pass
took 3 h 34 min, the measurement's stop and restart included; the top's
release run ended 9 min later.
