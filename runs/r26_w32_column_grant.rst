=============================================================
R26 Derivative laid out again with the column grant
=============================================================

The derivative's top shares release 1.2's column grant patch, so it was laid
out again from the patched RTL, with the routed ECO's late fixes that R25
used for release 1.2's top (``TOP_LATE_FIXES`` in ``w32/w32.mk``). The
derivative's slice is unchanged by the patch and was built again only
because the build folder was lost with the machine.

R26 ran at commit 55c9200 in the checkout, beside R25, from an empty build
folder: ``make signoff-w32 THREADS=6 SIGNOFF_FLAGS=--record``, started at
12:47:00 by the machine's clock once R25's release 1.1 slice had written its
global-route database, in a session group of nice 19 until R25's top had
passed sign-off and nice 5 after it. The slice's whole run ended in
``record``'s failure (below), which stopped make before the top. The top
was then built with ``make build/lro_top_w32/final.gds THREADS=14``, the
slice's whole run repeated, and the top's whole run, own checks and views
run one by one (commands below).

.. list-table::
   :header-rows: 1

   * - part
     - time (by the machine's clock)
     - result
   * - slice: synthesis to global route
     - 12:47 to 13:02
     - 39,379 cells at synthesis, as in R18 and R22
   * - slice: detailed route (six threads, at a low priority beside R25)
     - 13:02 to 15:28
     - 21,373, 3,673, 3,119, 182, 10, 1 and 0 markers in 2 h 21 min of
       routing
   * - slice: final stage, GDS, timing views
     - 15:31
     -
   * - ``signoff run signoff/lro_slice_w32.toml -j 6 --record`` (whole)
     - 15:51
     - SIGNOFF FAIL, 26 passed. ``clocks`` is open on its pending rows, as
       in R18 and R22 (62.583 ps against 60 ps at TT at
       ``u_output.head_copy[2][0]/CLK``, 1 of 11,110 clock pins); ``record``
       failed because the run wrote the slice's first rows of
       ``runs/signoff.csv``, so that the pending row for ``record`` had
       nothing left to hold. The row was taken out of ``signoff/pending``
   * - the same run again (``-j 3 --record``, beside the top's build)
     - 17:04
     - SIGNOFF OPEN, 26 passed; open: ``clocks``; setup +18.4 ps at SS, hold
       +4.8 ps at FF, cell area 7,492.6 um2, as in R22
   * - top: synthesis of the patched RTL to global route (14 threads)
     - 16:16 to 16:28
     - 15.4% utilization at the floorplan, 19.2% placed, 21.0% at global
       route
   * - top: first detailed route
     - 16:48
     - 10,491 then 1,167 markers
   * - top: routed ECO, every net routed again
     - 17:17
     - before it, setup +52.3 ps and hold -26.1 ps on the flow's
       parasitics; 113 hold buffers at 73 endpoints, 33 slew buffers, seven
       BUFx24 clock leaves split (one or two sinks moved from each); rounds
       of 10,896, 1,119, 659, 18, 2, 2 and 0 markers in 27 min of routing
   * - top: slew swaps, final stage, GDS
     - 17:20
     - no slew swap needed; 21.0% utilization of the core by the top's own
       cells
   * - ``signoff run signoff/lro_top_w32.toml -j 11 --record`` (whole)
     - 17:21 to 17:53
     - SIGNOFF FAIL, 27 passed (``runs/r26/lro_top_w32_signoff.txt``):
       DRC, LVS, IR (1.537% VDD, 1.570% VSS against 1.8%), power 304.33 mW,
       equiv and rtl (the layout is of the patched RTL), electrical (288.5
       ps at most at SS) and the rest. ``clocks`` failed only on its pending
       row, under which nothing failed: the clock slew reads 41.1 ps at most
       at TT, 0 of 7,563 pins over 60 (R23: 97.8 ps, 23 pins). ``slack``
       failed on hold at FF: -2.9 ps at
       ``g_merge[1].u_stage.g_upstream.g_up_entry[0].data_q[159]/SI`` from
       ``slice_seg_valid[5]``, one endpoint, in both modes (+2.4 ps at TT,
       +7.3 ps at SS). ``levels`` is open on its row, since the slice's run
       is no pass. Setup +59.4 ps at SS. Its record wrote the top's rows of
       ``runs/signoff.csv``
   * - own checks: ``make -k w32-scan-flush w32-fourstate w32-measure
       w32-check-floorplan w32-latency w32-gds-names THREADS=2``, beside the
       top's sign-off
     - 17:31
     - all pass (``runs/r26/own_checks.txt``): scan flush through 13 slice
       and 112 top chains, four-state reset at both levels, the top's
       floorplan check, latency 6 cycles, the merged GDS holds
       ``lro_slice_w32`` eight times and no ``lro_slice``; the top measures
       28,009 cells, 21.04% utilization, 2,101 hold buffers
   * - ``make w32-views THREADS=2``
     - 17:37
     - all 25 views (``runs/r26/views_manifest.txt``); against R23's by
       digest, the slice's netlist, timing models, abstract and scan
       description and the top's abstract and bump picture are the same
       files, the top's other views are new, and the slice's GDS, SPEF and
       SDC differ; R23's files are not kept, so their content was not
       compared
   * - own checks that read the top's sign-off outputs: ``make
       w32-flat-timing w32-ir THREADS=8``
     - 18:02
     - flat timing FAILS hold at FF, -3.1 ps in both modes, at the endpoint
       of sign-off's miss; setup +18.4 ps at SS, hold +7.0 ps at SS. IR at
       1.25 times the workload's power passes at every slice position
       (worst 1.358% VDD at slice 5, 1.388% VSS at slice 2), run with
       ``make w32-ir THREADS=4`` after make had stopped at the flat timing

The checkout held uncommitted changes while the views and the top's
sign-off ran: ``signoff/pending`` without the slice's and the top's
``record`` rows and the top's ``equiv`` and ``rtl`` rows, ``runs/signoff.csv``
with the slice's new rows, and this record's first draft.

The hold miss
=============

The routed ECO plans its hold buffers from one timing of the routed top,
and only then makes its edits, the clock leaf splits among them. Seven
leaves were split. One of them moved ``slice_seg_valid[5]`` onto a copy of
its leaf driver beside it (``eco_clock_split_5``), which gives that flop an
earlier and sharper clock. The scan hop from its output to
``data_q[159]/SI`` had been judged with the old clock and got no buffer;
with the new clock it misses hold at FF by 2.9 ps. In R25 the same hop of
release 1.2's top kept its margin. The mend, not written or run yet, is
for the routed ECO to judge hold again after the splits, or to give the
hops out of a split sink a larger margin.

A scratch timing session on the top's final database with the flow's own
parasitics at TT (``runs/r26/clock_tt_scratch.txt``; the same session gave
sign-off's 58.73 ps on R25's top) read 63.96 ps at the clock pin of the
clock gate ``u_regs.u_counters.u_gate_shadow.u_icg``, which a 112 um
ring-clock net from a wire buffer (``wire4408``) drives. Sign-off read no
clock pin over 41.1 ps. Why the two readings differ at that pin was not
found.

What was not run
================

- The derivative's top was not laid out again after the hold miss was found,
  and its whole run is therefore not a pass. The top's release run was not
  made.
- ``make signoff-w32`` stopped after the slice's first whole run, so the
  remaining steps were run one by one, in the order of that target; the own
  checks that need only the databases ran beside the top's sign-off.
