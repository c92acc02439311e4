==================================================================
R21 Derivative top with hold judged at FF alone (cut short)
==================================================================

R19 found that the top's routed ECO, which loads both corners in one session,
reads the hold of the ``ring_in`` port paths 20 to 30 ps worse than the fast
corner alone. Sign-off times one corner a session, so the ECO added buffers
that sign-off does not need. R21 built the derivative's top again from its
floorplan on R18's routed slice, with three changes to the flow:

* ``flow/lib/hold_targets.tcl`` reads the ECO's parasitics in a session with
  the fast corner alone and lists the endpoints that miss hold there. The
  ECO repairs those (``route_eco_hold_corner``, set for ``lro_top_w32``
  only). An endpoint that misses at FF alone but not with both corners loaded
  stops the stage (FLW-0083).
* The first detailed route of the top stops after the router's second
  iteration (``ROUTE_END_ITER=1``), since its wires only give the ECO its
  parasitics, and the ECO routes every net again from the guides
  (``ROUTE_ECO_REROUTE=1``).
* The top was floorplanned and placed on the routed slice's views, which
  removes R18's caveat that its placement used the views from the slice's
  tree.

The first try stopped with FLW-0083 on ``dma_data[143]``'s scan input: the
session of ``hold_targets.tcl`` did not rename the instances as the ECO's
session does before it extracts, so the SPEF's names did not resolve and the
port's register nets had no parasitics. The check failed as it should, and
commit 0cb405d renames them. The second try ran at seven threads, beside
release 1.2's rebuild (R20) at eight.

The machine was replaced while R21 merged the top's GDS, and its build folder
was lost. The lines below were read from its logs and reports while it ran.

.. code-block:: text

   ECO on the routed database, on extracted parasitics at slow, fast
   before: setup 55.8 ps, hold -28.5 ps
   hold endpoints judged at fast alone: 25, against 33 with every corner loaded
   25 hold endpoints with 25 buffers; 64 slew buffers; 1 clock leaf resized

The resized clock leaf was ``clkbuf_1_0_2_ring_clk``, which took a BUFx16f.

.. list-table::
   :header-rows: 1

   * - part
     - R18 (ten threads)
     - R21 (seven threads)
   * - first detailed route
     - 48 min, six iterations
     - 43.6 min, two iterations (17.3 and 26.3 min), 10,221 markers after
       the first
   * - hold buffers / slew buffers in the routed ECO
     - 81 / 86
     - 25 / 64
   * - the routed ECO
     - 48 min in all, no marker after the route's seventh iteration
     - its route of every net 58.7 min, no marker

Stopping the first route after two iterations saved little, because the
router's first two iterations are most of its time on this die. Judging hold
at FF alone took the hold buffers from 81 to 25. The ECO still routes every
net again, since it places about 90 cells.

Not reached: the flow's final timing, the sign-off runs, the own checks and
the views. R22 repeated the whole pass from a clean checkout.

R22 showed that the premise was wrong: the hold that the two-corner session
read on the ring ports is the slow corner's, which sign-off judges too, and
R22's top, built with this ECO, failed sign-off's hold at SS and TT. The
change was reverted (commit 166b357).
