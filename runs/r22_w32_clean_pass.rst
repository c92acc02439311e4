=====================================================================
R22 and R23 Derivative's full pass from a clean checkout
=====================================================================

The machine was replaced after R21, and the build folder went with it. R22
therefore ran the derivative from a clean checkout of commit 0cb405d with an
empty build folder, as its closing pass will: ``make deps``, then the slice to
its GDS and timing views (``make -j2`` at twelve threads), the slice's whole
sign-off at three threads beside the top's build at twelve, the top's whole
sign-off at fourteen, then the own checks. One script ran these steps in
order, with no step by hand. The top's routed ECO judged hold with the fast
corner alone, as R21 did.

Three faults came up. The slice's first sign-off run failed design, bench,
coverage, mutants, gate-level simulation, power and IR, since the physical
stages make only the RTL half of the derivative's copy (``build/w32/src``),
and sign-off reads the bench and the model from it. ``make w32-src`` wrote
the rest, and the slice's run was repeated. ``make signoff-w32`` now runs the
whole pass in one command and makes the copy first (commit 56290de).

The top's sign-off then failed hold at SS and TT on the ring ports:

.. code-block:: text

   FAIL  slack        32 of 36 items passed
           fail hold/func/SS: -0.023688 ns (at least 0), u_regs.u_counters.shadow_q[118]/QN to slice_ring_in[118]/D; 16 of 14168 endpoints miss
           fail hold/func/TT: -0.001647 ns (at least 0), u_regs.u_counters.shadow_q[118]/QN to slice_ring_in[118]/D; 3 of 14168 endpoints miss

The ECO's two-corner session had read the same -23.7 ps before R21's change.
It reports the worst hold over both corners, and on the ring ports that is
the slow corner's. R19 had compared it with the fast corner alone and taken
the difference for an error of the two-corner session. Sign-off judges hold
at every corner, so the fast corner alone left SS misses in place. The ECO
judges hold with both corners loaded again (commit 166b357). The same run
showed the top's signal slew miss at a new pin, ``output598/Y`` at 337.2 ps
against 320 ps. That pin drives an output port, and the final swap stage only
read cell inputs, so it listed no swap. It now reads the drivers of output
ports too (commit 5597595), and on R22's routed ECO it lists ``output598``
and ``output700``.

The top's sign-off of R22 was stopped after these results. R23 ran the top's
routed ECO again from R22's first route with both fixes, at fourteen threads
(``make -o build/lro_top_w32/route.odb ... build/lro_top_w32/final.gds``),
then the top's whole sign-off, the own checks and the views.

Slice
=====

R22's slice equals R18's in every figure read here: 39,379 cells after
synthesis, setup +18.4 ps at SS and hold +4.8 ps at FF in sign-off,
no marker after routing, and the same whole sign-off result (26 passed,
``clocks`` and ``record`` open). Its routed picture is byte-equal to R18's
(``images/r18_lro_slice_w32_routed.png``), although R18 routed at eight
threads and R22 at twelve.

.. code-block:: text

   OPEN  clocks       14 of 16 items passed, 1564 s
           fail slew/func/TT: 62.583 ps (at most 60), u_output.head_copy[2][0]/CLK; 1 of 11110 pins over
   SIGNOFF OPEN lro_slice_w32 (not signed off): 26 passed; open: clocks, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top
===

R23's routed ECO read the same parasitics as R22's, from the same first route,
and judged hold with both corners loaded:

.. code-block:: text

   ECO on the routed database, on extracted parasitics at slow, fast
   before: setup 55.8 ps, hold -28.5 ps
   33 hold endpoints with 78 buffers, 0 left; 64 slew buffers; 1 clock leaves resized

.. list-table::
   :header-rows: 1

   * - figure
     - R18
     - R22 (hold at FF alone)
     - R23
   * - hold endpoints / buffers in the routed ECO
     - 32 / 81
     - 25 / 25
     - 33 / 78
   * - slew buffers / clock leaves resized
     - 86 / 0
     - 64 / 1
     - 64 / 1
   * - SLVT swaps after the ECO
     - 7
     - 0
     - 2 (``output598``, ``output700``)
   * - markers after the ECO's route
     - 0
     - 0
     - 0
   * - flow's final timing, setup at SS / hold
     - +63.8 / +8.3 ps
     - +70.0 / -23.7 ps
     - +70.3 / +8.0 ps
   * - sign-off hold, worst corner
     - met
     - -23.7 ps at SS
     - met (``slack`` 36 of 36)
   * - sign-off signal slew
     - 326.7 ps at ``output633/A``
     - 337.2 ps at ``output598/Y``
     - met (``electrical`` 13 of 13 with the row removed)

The top's whole sign-off of R23 passed 28 checks, DRC, LVS, IR and power
among them, and left three open on their pending rows:

.. code-block:: text

   OPEN  clocks       14 of 16 items passed, 356 s
           fail slew/func/TT: 97.849 ps (at most 60), slice_seg_valid[1]/CLK; 23 of 6519 pins over
   PASS  drc          3 of 3 items passed, 1942 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN lro_top_w32 (not signed off): 28 passed; open: clocks, levels, record; not applicable: frozen, antenna, faults

Its first run of R23 failed ``electrical`` only because the pending row of
the signal slew miss no longer matched a failure. The row was removed and the
run was started again. The status lines of both whole runs are in
``runs/r22/lro_slice_w32_signoff.txt`` and ``runs/r23/lro_top_w32_signoff.txt``.

While R23's sign-off ran, a ``make`` of the top's picture without the ``-o``
flags of the pass saw the top's floorplan older than
``flow/lro_top_w32/setup.tcl``, which commit 166b357 had changed, and built
the top again from its floorplan at two threads. It was stopped in its
detailed route. The reports of the stages that it rebuilt, floorplan to
global route, are byte-equal to R22's, and ``route.odb`` and every later
file are R22's and R23's own. Their dates were set again in stage order so
that the own checks' ``make`` would not route the top again.

Stage times and the closing pass
================================

.. list-table::
   :header-rows: 1

   * - part
     - R18
     - R22 and R23
   * - slice synthesis
     - 4.5 min
     - 1.5 min
   * - slice floorplan to global route and repair
     - 17 min
     - 11.2 min
   * - slice detailed route
     - 98 min (eight threads, beside other jobs)
     - 68 min (twelve threads)
   * - slice fill, final views, GDS and timing views
     - 4 min
     - 2.8 min
   * - top synthesis
     - -
     - 0.3 min
   * - top floorplan to global route
     - 16 min
     - 11.6 min
   * - top first detailed route
     - 48 min (six iterations)
     - 19.8 min (two iterations)
   * - top routed ECO
     - 48 min
     - 36.5 min at twelve threads (R22), 30.1 min at fourteen (R23)
   * - top swaps, fill, final views and GDS
     - 3 min
     - 2.6 min
   * - slice whole sign-off (three threads, beside the top)
     - 30 min
     - 35.7 min
   * - top whole sign-off (fourteen threads)
     - 45 min
     - 32.5 min
   * - own checks
     - -
     - 24 min
   * - views (two threads, beside the own checks)
     - 8 min
     - 7.3 min

From a clean checkout, R22 reached the top's GDS in 2 h 34 min (02:42 to
05:17 by the machine's clock), and with R23's ECO time in place of R22's the
whole pass comes to about 3 h 26 min: the slice to its views 84 min, the top to
its GDS 65 min, the top's sign-off 33 min and the own checks 24 min, with
the slice's sign-off and the views run beside them. That leaves over two
hours of a session's six, so no further cut to the flow is needed to fit the
closing pass. The top's routed ECO still routes every net again, and is now
about a seventh of the pass.

Own checks
==========

``make -k w32-own-checks`` ran on R22's slice and R23's top after the top's
sign-off, in 24 min, and every check passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush
     - 13 slice chains and 112 top chains pass on the routed netlists
   * - four-state reset
     - passes at both levels
   * - latency at 32 windows
     - 6 cycles against at most 7
   * - top floorplan check
     - passes
   * - merged top GDS structure names
     - ``lro_slice_w32`` placed eight times, no ``lro_slice``
   * - IR at 1.25 times the workload's power, every slice position
     - worst VDD ``g_slice[5]`` 1.358%, worst VSS ``g_slice[2]`` 1.387%, pass
   * - flat timing of the top with all eight slice netlists
     - func: setup +18.4 ps at SS, hold +5.0 ps at FF; shift: setup +606.4
       ps at SS, hold +5.0 ps at FF. R18's shift-mode miss of 0.8 ps on the
       reset hop of column 3 is gone.
   * - top measurements
     - 24,158 cells, 13.14% SLVT, 1,699 hold buffers (173 on scan hops);
       ``clk`` insertion 678.0 ps at SS and 436.9 ps at FF, skew 155.7 ps at
       SS and 105.3 ps at FF
   * - slice measurements
     - 42,826 cells, 60.66% utilization, 9.40% SLVT, as in R18

``make w32-views`` wrote all 25 views in 7.3 min at two threads beside the
own checks, at commit 0ef7dad with changes to documents and to
``signoff/pending`` not yet committed. Their manifest is
``runs/r23/views_manifest.txt``.

Misses by class
===============

.. list-table::
   :header-rows: 1

   * - class
     - miss
     - next work
   * - clock slew at TT
     - top, 23 pins up to 97.8 ps (``slice_seg_valid[1]/CLK``); slice, 1 pin
       at 62.6 ps (limit 60 ps)
     - the top's clock leaves and the slice's leaf bound, from these pins
   * - record and levels
     - no row in ``runs/signoff.csv``; the slice's run is not a pass
     - follow from the closing pass

What went unchecked
===================

- R22's top sign-off was stopped after its ``slack`` and ``electrical``
  results, so R22's top has no DRC, LVS or IR result. R23's has them.
- The top's sign-off of R23 ran beside the unguarded rebuild described
  above, so its 32.5 min is a little longer than it would be alone.
- Release 1.2 was not rebuilt in this session (R20 is cut short).
- ``make signoff-w32`` itself was checked with ``make -n`` on a clean clone,
  not run. R22 and R23 ran the same steps from a script.

