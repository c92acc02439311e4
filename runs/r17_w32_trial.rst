=======================================================
R17 Derivative trial: 32 windows synthesized and placed
=======================================================

This run synthesized the 32-window derivative from commit f08c292 with
``make build/lro_slice_w32/synth.v build/lro_top_w32/synth.v``, then placed the slice
and routed it globally with ``make build/lro_slice_w32/place.odb trial-grt-w32``
at eight threads. The sources are the frozen RTL with release 1.2's patch and
``w32/rtl.patch`` (32 windows, 13 slice scan chains, the slice module named
``lro_slice_w32``). The outline at this point was derived by the floorplan script
from the netlist, with the release's channel widths of 30 and 12 um.

Trial netlist
=============

.. list-table:: Cells by unit of the slice, release 1.2's patched slice against the derivative
   :header-rows: 1

   * - unit
     - 16 windows
     - 32 windows
     - flops at 32
   * - ``u_tracker.u_binder``
     - 6,698
     - 10,930
     - 3,562
   * - ``u_tracker.u_merge``
     - 3,773
     - 4,357
     - 708
   * - ``u_tracker.u_flow_cache``
     - 3,741
     - 3,876
     - 316
   * - slice top level
     - 2,790
     - 3,504
     - 510
   * - ``u_builder`` job queue
     - 1,744
     - 2,894
     - 2,176
   * - ``u_tracker`` own logic
     - 2,395
     - 2,451
     - 302
   * - ``u_builder`` other logic
     - 1,546
     - 2,383
     - 225
   * - ``u_output``
     - 1,290
     - 1,937
     - 711
   * - ``u_regs``
     - 1,910
     - 1,915
     - 725
   * - ``u_tracker.u_age_scanner``
     - 817
     - 1,836
     - 531
   * - ``u_seg_fifo``
     - 1,448
     - 1,450
     - 1,126
   * - ``u_tracker.u_free_list``
     - 621
     - 1,148
     - 134
   * - ``u_slot_store``
     - 327
     - 407
     - 84
   * - total
     - 29,390
     - 39,379
     - 11,110

The slice grows by 34%, most of it in S3's per-window state (``u_binder``), the
builder's job queue and the age scanner, which all scale with the window count.
The plan's estimates were 24,000 cells a slice and 15,000 at the top. The
derivative's slice is 64% over its estimate, and the top, whose RTL only widens
its scan ports, is 16,862 cells as in release 1.2 (12% over). Neither was padded
or cut. The planned sizes are corrected to 39,400 cells a slice and 16,900 at the
top in the specification. The SLVT share after synthesis is 14.6% in the slice
and 18.9% at the top.

The slice holds 11,110 flops, of which about 345 are on ``ring_clk`` as in
release 1.2. Twelve ``clk`` chains of at most 1,000 flops take the rest with room
for growth, so the slice has 13 chains and the top 8 + 8 x 13 = 112.

Placed timing
=============

Placement closed at 56.1% utilization. At the slow corner, with ideal clocks, the
SDC's 5% derates, the 10% derate on the SRAM views and 40 ps of setup
uncertainty, the worst setup slack is +86.7 ps with no failing endpoint. The
worst path runs from S2's connection register through the owner compare into
S3's limit register, as in release 1.0's trial (R03):

.. code-block:: text

   Startpoint: u_tracker.s2_conn[9]
   Endpoint: u_tracker.u_binder.s3_limit[26]
     4   12.3  160.0  121.4  121.4 ^ u_tracker.s2_conn[9]/QN (SDFHx1_ASAP7_75t_L)
     7   20.4  178.9  105.1  401.3 v _53998_/Y (OR5x1_ASAP7_75t_SL)
     ...
                            1094.5   data arrival time
                              86.7   slack (MET)

Slack is well inside 5% of the period (62.5 ps), so no stage is added between S0
and S6, and the latency stays at six cycles from S0 to the bitmap update. The
derivative's RTL needs no timing fix and is frozen as ``w32/rtl.patch`` of commit
f08c292. Hold at placement reads -13.6 ps with ideal clocks, which the clock stage
repairs.

Congestion and channels
=======================

Global routing of the placed netlist, before the clock tree, ended with no
overflow on any layer after two extra rounds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              274234        129524           47.23%             0 /  0 /  0
   M3              427290        172459           40.36%             0 /  0 /  0
   M4              328629        114220           34.76%             0 /  0 /  0
   M5              378822         23918            6.31%             0 /  0 /  0
   M6              296262         30555           10.31%             0 /  0 /  0
   Total          1705237        470676           27.60%             0 /  0 /  0

The routing-congestion heat map was written out by gcell and read by region:

.. list-table:: Routing congestion by region (percent of gcell capacity)
   :header-rows: 1

   * - region
     - gcells
     - mean
     - 95th percentile
     - gcells over 90%
   * - way-compare channel (30.1 um)
     - 4,212
     - 68.4
     - 88.9
     - 131
   * - builder channel of banks 0 and 1 (12 um)
     - 1,533
     - 54.3
     - 85.2
     - 64
   * - builder channel of banks 2 and 3 (12 um)
     - 1,460
     - 50.9
     - 74.1
     - 0
   * - logic band below the row
     - 29,192
     - 62.1
     - 79.4
     - 226

The way-compare channel is the busiest region, as at 16 windows. The two builder
channels, where the far bank pair's read data passes the near pair, are the
least loaded, so the risk that they would need 4 um more did not appear. The
channels therefore keep 30 and 12 um.

.. image:: images/r17_lro_slice_w32_congestion.png
   :width: 600

.. image:: images/r17_lro_slice_w32_place.png
   :width: 600

Outline
=======

The macro row is 2 x 33.25 + 30 + 4 x 16.72 + 2 x 12 = 187.38 um, which rounds up to
434 sites of 0.432 um, 187.488 um; the way-compare channel takes the 0.108 um.
The scan-inserted netlist holds 6,916.3 um2 of standard cells and the macros
6,023.3 um2, so 56% utilization needs 6,916.3 / 0.56 + 6,023.3 = 18,373.8 um2 of
core, 98.00 um over the width, which rounds up to 363 rows (98.010 um). One row at
the port edge gives the outline of 187.488 x 98.280 um. It is fixed in
``flow/lro_slice_w32/setup.tcl`` and does not grow.

The top holds 4 x 187.488 + 3 x 4.32 + 2 x 2.16 = 767.232 um by
2 x 98.280 + 30.24 + 2 x 2.16 = 231.120 um.

Not run in this trial: clock trees, repair after them, hold at the fast corner,
scan stitching, detailed routing, IR analysis and sign-off. The top was
synthesized but not placed.
