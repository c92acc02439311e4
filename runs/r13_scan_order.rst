=========================================
R13 Scan chains along the clock tree
=========================================

Release 1.0 (R12) stitched each level's scan chains by location before the
clock tree was built, and hold buffers on scan hops became the largest class
of cells in the chip: 4,880 of the slice's 5,804 hold buffers and 4,794 of
the top's 6,135. R13 found the cause on R12's databases, rebuilt from commit
3a61886 with eight threads (the rebuilt slice measures R12's figures exactly:
36,362 cells, 5,804 hold buffers, 4,880 on scan hops), then changed the flow
and built both levels again stage by stage in a working build folder. The
R13 build ran with six threads for the slice and a different count for the
top, so it is a development build and not the release pass. Its figures show
what the change gains; release 1.1 is the clean-checkout pass that follows.

Cause
=====

``make scan-hops-LEVEL`` (``flow/scan/hops.tcl``) reports the hold slack of
every scan hop at FF in shift mode on a database with the tree and the chains
and before hold repair, split by hops whose two flops hang on one leaf net
and hops that cross leaves. On R12's ``cts.odb`` (``runs/r13/r12_slice_scan_hops.txt``
and ``runs/r13/r12_top_scan_hops.txt``):

.. list-table::
   :header-rows: 1

   * - R12, before hold repair
     - slice
     - top
   * - scan hops, one leaf / across leaves
     - 1,879 / 5,814
     - 1,479 / 5,028
   * - across leaves, below 0 ps
     - 2,343
     - 1,040
   * - across leaves, between 0 ps and the repair margin
     - 1,473 (margin 5 ps)
     - 3,360 (margin 10 ps)
   * - hops on one leaf below the margin
     - 0
     - 0
   * - skew across leaves, median / 90th percentile
     - 0.0 / 6.5 ps
     - 0.0 / 2.2 ps
   * - what the check adds to the capture clock, median, one leaf / across
     - 10.1 / 24.8 ps
     - 10.1 / 21.7 ps

Skew is not the cause: the median hop across leaves has none. The check adds
the 10 ps uncertainty to every hop, and to a hop across leaves also the 5%
derate of both clock paths below the branch where they part, which the
location order put near the root. With the repair margin on top, two thirds
of the slice's hops across leaves and 88% of the top's needed buffers. The
worst hops of the top's ``ring_clk`` chain cross from the register tree into
the counters' gated shadow tree, 82 ps later (-111.5 ps).

The margin was checked against sign-off on the same database. The flow's
hold at FF on R12's routed slice, with its extracted parasitics, is +0.43 ps,
the same as sign-off's ``hold_slack_ns`` of 0.000428. Against the
global-route estimate that the last hold repair saw, the 13,400 endpoints
within 50 ps of hold lost a median of 0.8 ps once routed, 1% of them more
than 7.0 ps and 5% more than 4.9 ps (``make hold-gap-lro_slice``,
``runs/r13/r12_slice_hold_gap.txt``).
The slice's margin of 5 ps had been set from flat timing, not from this
change, and left 0.4 ps at sign-off.

Change
======

- The stitch stage runs after the clock stage and takes each domain's flops
  in a depth-first walk of its tree, nearest item first, so that flops on one
  leaf stay together and a hop between leaves crosses at the lowest branch the
  two flops share (commit b807f2e). Chain count, ports, domains and lengths
  are those of release 1.0. The stage also removes the ``scan_en`` buffers
  that fed only scan inputs (309 in the slice, 424 at the top).
- Hold repair keeps 7 ps in hand at the slice, from the measured 1% figure
  (commit 278005f). The top keeps its 10 ps and its routed ECO's 8 ps, which
  R12's routed ECO already set from that level's own change (hold -10.3 ps on
  extracted parasitics after repair to +10 ps at global route).
- Setup repair at global route keeps 10 ps in hand, since R12's slice lost
  6.5 ps of setup from global route to sign-off.
- The top's clock stage upsizes leaf drivers whose sinks read over 55 ps at
  SS on placement wires, and the routed ECO's bound drops from 80 to 72 ps at
  SS. R12's worst clock pin at TT (``east_seg_desc[13]/CLK``, 59.8 ps) read
  64.4 ps there on a BUFx12 leaf of nine spine registers, and four leaves of
  R12's top read over 55 ps.

Slice
=====

The slice was built from its floorplan on commit 278005f with six threads
(stitch stage messages renumbered afterwards, which changes no database).

.. list-table::
   :header-rows: 1

   * - slice
     - R12
     - R13
   * - hold buffers after the tree, all / on scan hops
     - 5,672 / 4,750
     - 1,190 / 69
   * - hold buffers at global route and routed, all / on scan hops
     - 5,804 / 4,880
     - 1,198 / 72
   * - of these: other register paths, input ports, macro inputs
     - 563, 261, 100
     - 752, 266, 108
   * - scan hops across leaves under the margin, before repair
     - 3,816 (margin 5 ps)
     - 60 (margin 7 ps)
   * - standard cells, routed
     - 36,362
     - 31,451
   * - utilization, routed
     - 64.77%
     - 60.48%
   * - scan wire, ports included
     - 10.2 mm
     - 27.1 mm
   * - global-route wire, overflow
     - 273.6 mm, 0
     - 281.3 mm, 0
   * - setup at SS, global route / sign-off
     - +10.6 / +4.1 ps
     - +11.2 / +15.2 ps
   * - hold at FF, sign-off (func / shift)
     - +0.4 ps
     - +5.2 / +0.9 ps
   * - clock skew at SS / FF
     - 62.8 / 36.9 ps
     - 67.0 / 38.5 ps
   * - power, sign-off
     - 28.329 mW
     - 27.937 mW

``runs/r13/r13_slice_scan_hops.txt`` is the hop report of the new order
before repair: 6,743 of the 7,693 hops stay on one leaf, and 60 of the 950
across leaves read under 7 ps. The walk crosses to a sibling leaf at 676 of
its 921 leaf changes. The cost is scan wire, 27.1 mm against 10.2 mm, since a
leaf's flops are spread wider than a strip of the old order; global routing
rose 2.8% and stayed free of overflow. The buffers that went took 4.3 points
of utilization with them.

The slice's sign-off (``runs/r13/lro_slice_signoff.txt``, ``-j 5`` without
``--record``) passes 28 checks and fails only ``record``, which compares the
run with release 1.0's figures in ``runs/signoff.csv``: cell area 5,329.8
against 5,708.1 um2 and wire length 218,030 against 207,580 um. The worst
hold is a shift-mode path from ``scan_in[9]`` into the first flop of its
chain (+0.9 ps at FF), a port budget rather than a hop. The scan flush (12
chains in 734 shift cycles) and the four-state check pass on the routed
netlist. ``runs/images/r13_lro_slice_routed.png`` is the routed slice
without its supply nets.

Top
===

The top was built from its floorplan on the R13 slice's views (its abstract
now clipped to the outline) with twelve threads, through the routed ECO, the
driver swap and the final stage.

.. list-table::
   :header-rows: 1

   * - top, own cells
     - R12
     - R13
   * - hold buffers after the tree, all / on scan hops
     - 5,877 / 4,746
     - 1,171 / 118
   * - hold buffers routed, all / on scan hops
     - 6,135 / 4,794
     - 1,289 / 126
   * - of these: other register paths, input ports, slice inputs, slice
       outputs, clock-gate enables
     - (R12's final measure is not rebuilt)
     - 615, 405, 83, 58, 2
   * - standard cells, routed
     - 27,897
     - 22,610
   * - before the routed ECO: setup / hold on extracted wires
     - +96.9 / -10.3 ps
     - +87.5 / +2.4 ps
   * - routed ECO: hold buffers, slew buffers, clock leaves upsized
     - 59, 183, 0
     - 20, 172, 0
   * - setup at SS, sign-off
     - +82.1 ps
     - +98.0 ps
   * - hold at SS / TT / FF, sign-off
     - +23.0 / +14.8 / +7.2 ps
     - +31.5 / +16.6 / +7.6 ps
   * - clock slew at TT, sign-off
     - 59.8 ps
     - 51.3 ps (``east_seg_desc[13]/CLK``)
   * - port skew at SS, ``clk``
     - 21.0 ps
     - 27.8 ps
   * - power, sign-off
     - 230.56 mW
     - 227.26 mW

The clock stage upsized the leaf ``clkbuf_2_0_0_clock_rtap_1_net`` that
clocks ``east_seg_desc[13]`` twice, to BUFx24, as it did the ``ring_clk``
leaf ``clkbuf_1_0_2_ring_clk``, and two more ``clk`` leaves once;
the leaf still reads 57.9 ps at SS on placement wires, because its nine
sinks span 46 um along the spine, and sign-off reads 51.3 ps at TT on the same
pin. The top's ``ring_clk`` chain still crosses once from the register tree
into the counters' gated shadow tree, which is clocked up to 93 ps later at
FF, so a few of its hops keep their buffers.

The top's sign-off (``runs/r13/lro_top_signoff.txt``) passes 29 checks,
``drc`` and ``lvs`` among them, and fails ``record`` (cell area 4,332.3
against release 1.0's 4,747.7 um2) and ``levels``, which reads the slice
run's verdict, FAIL on its own ``record``. The scan flush (104 chains in 970
shift cycles) and the four-state check pass on the routed netlists.
``make -j3 views`` wrote all 25 views from the R13 databases, both scan
descriptions among them (104 top chains, 96 of them through the slices), and
passed the slice abstract's outline check (``runs/r13/views_manifest.txt``).

``make hold-gap-lro_top`` on the R13 top (``runs/r13/r13_top_hold_gap.txt``)
finds that 1% of the 10,405 endpoints within 50 ps of hold lost more than
8.8 ps from the global-route estimate to the final database, which includes
the routed ECO's 20 hold buffers, so the top's 10 ps margin at global route
covers the same share as the slice's 7 ps. The lowest routed endpoints are
spine registers fed from the slices (``dispatch_desc``, +7.6 ps).

Both levels
===========

``make flat-timing`` on the sign-off outputs (``runs/r13/flat_timing.txt``)
reads setup +15.2 ps at SS and hold +4.8 ps at FF (R12: +4.1 and +1.1 ps).
``make own-ir`` at 1.25 times the workload's power (``runs/r13/own_ir.txt``)
reads 1.219% on VDD at ``g_slice[7]`` and 1.141% on VSS at ``g_slice[0]``
(R12: 1.244% and 1.172%).

Not run
=======

- The release pass: one ``make signoff`` from a clean checkout with an empty
  build folder and ``--record``, and the release runs. R13's figures come
  from a stage-by-stage build with six and twelve threads and no
  ``--record``, so ``runs/signoff.csv`` still holds release 1.0's figures
  and the ``record`` and ``levels`` checks fail against it.
- The models and the latency run, since no RTL changed.
