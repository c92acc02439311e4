===================================================================
R19 Derivative top's routed ECO: routing only the touched nets
===================================================================

R18 projected the derivative's closing pass at about 4 h 50 min and named the
top's routed ECO as the first cut: after its edits it routes every net of the
top again, 48 min at ten threads. This run tried the other way on R18's own
routed top (``build/lro_top_w32/route.odb`` of R18), with the flow of commits
dfe07b6 and a3f9517 and a cap on the router's rounds added after them: route
only the nets that the ECO touched and hold every other wire, as release 1.2's
FLUSHES ECO does on the slice (``eco/flushes/route_loop.py`` and
``route_nets.py``). It did not save time, and the flow went back to R18's
routed ECO (commit c8b4eb0). The run also found that the ECO reads the hold of
the ring ports with both corners loaded, about 20 to 30 ps worse than the fast
corner alone reads it.

What was run
============

1. The routed database's parasitics were extracted in a session of their
   own, since extraction drops the router's patches from the wires of the
   session that runs it (30 s).
2. The ECO's edits were found and placed as in R18, on those parasitics, with
   the other wires kept: 35 hold endpoints with 84 buffers and 86 slew
   buffers, 291 nets to route again (about 1.5 min). R18's edits, with the
   extraction inside the ECO's session, were 32 endpoints, 81 buffers and 86
   slew buffers; the parasitics are those of the same layout, and where the
   three endpoints come from was not traced.
3. ``route_loop.py`` routed the 291 nets in a scratch database where every
   other signal net stood as fixed special wiring, then checked the routed
   nets for markers in the ECO's database.

The first try of step 3 ran the router on one thread, although the script
asked for eight: ``openroad.set_thread_count`` in a Python session does not
reach the design that the script creates, whose count stays at one (a
two-line probe printed ``ord::thread_count`` as 1 after it, and 4 after
``set_thread_count 4`` on the design). Release 1.2's FLUSHES ECO in R16 routed
on that one thread. The script now sets the count on the design, and keeps
one unless the caller sets ``ROUTE_THREADS``, so that release 1.2's ECO is
rebuilt as it was.

At six threads, beside the release 1.2 rebuild of R20 at eight:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - round 1, scratch database, global route, pin access
     - about 1.3 min
     - 291 nets routed, 26,138 held
   * - round 1, router iterations 0 to 7 (capped at eight)
     - 23.2 min
     - 1,177 markers after iteration 0, 80 after 1, 19 from iteration 5 on
   * - round 1 in all, with the copy of the wires
     - 24.5 min
     -
   * - round 1, check in the ECO's database
     - 3.0 min
     - 407 markers in the checked area, 76 of them name a routed net, with
       58 held nets in them
   * - round 2 (349 nets)
     - stopped after 14 min
     - its router's iteration 0 had taken 6.7 min

A first round without the cap (up to 64 iterations) was stopped at its
eighth iteration, with 19 markers left since its sixth, as in the capped round:
M2 shorts and end-of-line spacing against held wiring that it may not move, so
each round needs the next to free its partners. A round costs more than a
third of R18's whole reroute: every router iteration visits the whole die, and its time follows the die's area and the held shapes more than
the 291 nets. The memory of the scratch session rose to 17 GB. Two or three
rounds would take 50 min or more, against 48 min for routing the whole top
again, so the derivative keeps R18's routed ECO, and the projection of the
closing pass stands (section below).

A plain incremental route of the edited database in the ECO's own session,
with its other wires kept and no extraction in that session, was tried beside
it at four threads: its first iteration had 674 markers at 20% after 5.5 min
and was stopped.

Hold of the ring ports with one corner
======================================

The ECO loads both corners (SS and FF) in one session. A timing session of
R18's routed top with the fast corner alone, on the same parasitics, reads the
worst hold at FF as -7.5 ps where the ECO read -32.2 ps:

.. list-table::
   :header-rows: 1

   * - endpoint
     - ECO, both corners loaded
     - FF alone
   * - ``slice_ring_in[114]/D``
     - -32.2 ps
     - -0.8 ps
   * - ``u_regs.reg_write_data[5]/D``
     - -28.8 ps
     - -7.5 ps
   * - ``u_regs.reg_write_data[0]/D``
     - -22.2 ps
     - -3.1 ps
   * - ``slice_ring_in[125]/D``
     - -10.0 ps
     - +7.4 ps
   * - ``dispatch_desc[88]/D`` (``clk``)
     - +5.7 ps
     - +5.7 ps

Only ``ring_clk`` paths differ. They start at the ``ring_in`` ports, whose
hold budget the SDC sets from the ring tree's mean arrival
(``at_mean_arrival ring_clk``), and with both corners loaded that arrival is
not the fast corner's alone. With the fast corner alone, 29 endpoints lie
under the ECO's 8 ps margin and 16 are misses (-7.5 to -3.1 ps, all
``u_regs.reg_write_data``), so the ECO still has real hold work, but about 40
buffers' worth rather than 84. Sign-off, one corner at a time, read the top's
hold at FF as +4.4 ps after R18's ECO. The ECO's hold judged in a session with
the fast corner alone is listed as next work; it changes which buffers go in,
not the full reroute after them. With the slow corner alone, 91 input pins
read over the ECO's 250 ps slew bound, so the ECO is not left empty by the
hold change either.

Correction after R22
--------------------

The reading above was wrong. The ECO's session reports the worst hold over
both corners, and for the ``ring_clk`` paths that worst is the slow corner's,
which sign-off judges as well (hold is checked at SS, TT and FF). The fast
corner alone was never the right comparison. R21 and R22 judged the ECO's hold
at FF alone, and R22's sign-off then failed hold at SS by 23.7 ps and at TT by
1.6 ps on ``slice_ring_in[118]``, the value that the two-corner session had
read. The ECO's hold is judged with both corners loaded again, as in R18.

Closing pass
============

R18's projection of about 4 h 50 min from a clean checkout stands, with its
slice route of 98 min measured beside other jobs. No cut to the flow came out
of this run. The known ways left are to leave the routed ECO nothing to do
(slew repaired before routing to the ECO's bound, and hold of the ring ports
judged with one corner) or to route the top at more threads; neither was tried.

What was not done
=================

- Neither held-wire database was taken through fill, GDS or sign-off; the
  build's ``route_eco.odb`` is R18's again, and R18's final files stand.
- Where the three extra hold endpoints of step 2 come from was not traced.
