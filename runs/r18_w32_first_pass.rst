===============================================
R18 Derivative's first full pass at both levels
===============================================

This run took the 32-window derivative through the whole flow at both levels
from the frozen netlist of R17, in a development build. The slice ran from its
floorplan to its views with ``make build/lro_slice_w32/final.gds`` and its
views at eight threads, on the outline fixed in R17 (commit f49b204). The top
was floorplanned and placed while the slice routed, on the slice's views after
its tree (``make top-w32-early``, two to four threads), and continued from its
clock stage on the routed slice's views with ``make -o
build/lro_top_w32/place.odb build/lro_top_w32/final.gds`` at ten threads. The
flow's methods are the release's: hold margins of 7 ps in the slice and 10 ps
at the top, 10 ps of setup in hand at global route, slew repair with 30% in
hand at the top, the top's clock taps, and the top's ECO on the routed
database. No setting was changed for the derivative. Sign-off ran whole on
both levels.

One flow fault came up. The bump map of the wider top put its first column of
pads over the core edge, where a pad covered only one M9 strap of its net, and
the top's grid stage stopped (FLW-0052). Bump columns and rows are now counted
over the core (``flow/lro_top/bump_map.tcl``), which leaves release 1.2's map
unchanged (12 x 5) and gives the derivative 15 x 5 bumps.

Slice
=====

.. list-table::
   :header-rows: 1

   * - figure
     - ``lro_slice_w32`` (R18)
     - release 1.2 slice (R16)
   * - cells (no taps, fill or decap)
     - 42,826
     - 31,449
   * - utilization
     - 60.66%
     - 60.48%
   * - SLVT share of cells
     - 9.40%
     - 9.68%
   * - setup at SS
     - +18.4 ps (S2 connection to S3 limit)
     - +15.2 ps
   * - hold at FF, func / shift
     - +4.8 ps (``seg_desc[85]`` port) / +4.8 ps (``scan_in[7]`` port)
     - +4.8 / +0.8 ps
   * - ``clk`` insertion, SS / FF
     - 268.6 / 156.6 ps
     -
   * - ``clk`` skew, SS / FF
     - 44.0 / 36.7 ps
     -
   * - hold buffers (inputs, macros, registers, scan hops)
     - 1,503 (267, 58, 1,080, 98)
     - 1,198
   * - scan chains
     - 12 of 897 or 898 ``clk`` flops, 1 of 345 ``ring_clk`` flops
     - 11 of 669 or 670, 1 of 345
   * - global route
     - no overflow, 36.2% of resources used
     - no overflow
   * - detailed route
     - 0 markers after 7 rounds
     - 0 markers
   * - power on the workload at TT
     - 37.53 mW
     - 27.94 mW
   * - IR drop inside the slice (sign-off)
     - 0.515% VDD, 0.532% VSS (limit 0.6%)
     -

The slice's whole sign-off run passed 26 checks and failed two. The clock
check found one clock pin over the 60 ps slew limit at TT:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 62.583 ps (at most 60), u_output.head_copy[2][0]/CLK; 1 of 11110 pins over
           fail slew/shift/TT: 62.583 ps (at most 60), u_output.head_copy[2][0]/CLK; 1 of 11110 pins over

The record check has no row for the derivative in ``runs/signoff.csv``,
which only a recording run writes. Bench, coverage, mutants, gate-level
simulation, equivalence, the RTL proof, DRC, LVS, routing, timing in both
modes at all three corners, power and IR passed. The scan flush through all
13 chains and the four-state reset check passed on the routed netlist.

The picture is the routed slice without its supply nets.

.. image:: images/r18_lro_slice_w32_routed.png
   :width: 600

Top
===

The top's own build from its tree on took 1 h 44 min at ten threads: tree,
stitch and repair 8 min, global route and repair 5 min, detailed route 48
min (one marker left after its six rounds), the routed ECO 48 min, and fill,
final views and the GDS merge 3 min. The routed ECO found hold at FF down to
-32.2 ps on extracted parasitics, at the ring paths of the register block
(``slice_ring_in[114]/D``, ``u_regs.reg_write_data[*]/D``), against +10.1 ps
that global route had estimated.

.. code-block:: text

   ECO on the routed database, on extracted parasitics at slow, fast
   before: setup 61.6 ps, hold -32.2 ps
   32 hold endpoints with 81 buffers, 0 left; 86 slew buffers; 0 clock leaves resized

The ECO's route started again from the guides, as the release's does, with
10,709 markers after its first round and none after its seventh. Seven slew
drivers then took their SLVT twins. The flow's final timing reads setup
+63.8 ps at SS and hold +8.3 ps at FF. The merged GDS holds 219 structures
with ``lro_slice_w32`` placed eight times and no ``lro_slice``.

A later ``make build/lro_top_w32/final.gds`` without the ``-o`` flags of this
pass saw the top's floorplan older than the routed slice views and began
to build the top again from its floorplan. It was stopped in its detailed
route, so the top's databases up to ``grt.odb`` and their reports are those
of that rebuild, on the routed views, while ``route.odb``, ``route_eco.odb``
and the final files are this pass's.

Stage times and the closing pass
================================

.. list-table::
   :header-rows: 1

   * - part
     - R18
   * - slice synthesis
     - 4.5 min
   * - slice floorplan to global route and repair
     - 17 min
   * - slice detailed route (eight threads, beside other jobs)
     - 98 min
   * - slice fill, final views, GDS and timing views
     - 4 min
   * - top floorplan to global route on the routed views (the rebuild)
     - 16 min
   * - top detailed route
     - 48 min
   * - top routed ECO
     - 48 min
   * - top fill, final views and GDS
     - 3 min
   * - slice whole sign-off, beside the top
     - 30 min

From these a closing pass of the derivative from a clean checkout, with the
sign-off runs, own checks and views, comes to about 4 h 50 min. The routed
ECO at the top is the largest cut that the flow allows: it routes every net
again because a plain incremental route of the edited database reroutes
neighbours over the whole block (R15). Routing only the touched nets with the
rest held, as the release 1.2 ECO does on the slice, or repairing hold and
slew before detailed routing so that the ECO has nothing to do, would save
most of it. Neither was tried in R18.

Own checks
==========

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
     - func: setup +18.4 ps at SS, hold +5.0 ps at FF; shift: hold -0.8 ps
       at FF from ``rst_n`` to ``u_reset.g_column[3].hop1_n_q``, a miss
   * - top measurements
     - 24,124 cells, 13.15% SLVT, 1,813 hold buffers (170 on scan hops);
       ``clk`` insertion 672.5 ps at SS and 430.6 ps at FF, skew 162.8 ps at
       SS and 111.4 ps at FF

The top's clock skew at SS is large. It is measured over the spine's own
flops and includes the taps to the slices, and it is read here, not judged.

Sign-off of the top
===================

The top's whole run ended with 27 checks passed and four failed:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 1 pins over; worst output633/A 0.3267 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 91.443 ps (at most 60), u_segment_spine.valid1_q[5]/CLK; 14 of 6519 pins over
   PASS  drc          3 of 3 items passed, 2690 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail lro_slice_w32: build/signoff/lro_slice_w32/report.json says FAIL
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL lro_top_w32 (not signed off): 27 passed; failed: clocks, electrical, levels, record; not applicable: frozen, antenna, faults

DRC ran its deck on 370 of the die's 1,848 windows, as the command draws
them, and was the last check to finish, 2,690 s after the run began.
``levels`` cannot pass while the slice's own run is not a pass, and
``record`` has no row. The status lines of both whole runs are in
``runs/r18/``. The derivative's hand-off views were not written in this run,
only the slice's timing views and abstract that the top needs. ``make
w32-views`` wrote all 25 afterwards from this pass's databases, at commit
6bb6c60 (8 min at four threads); their manifest is
``runs/r18/views_manifest.txt``.

Misses by class
===============

.. list-table::
   :header-rows: 1

   * - class
     - miss
     - next work
   * - clock slew at TT
     - slice, 1 pin at 62.6 ps; top, 14 pins up to 91.4 ps (limit 60 ps)
     - the top's routed ECO resized no clock leaf at its 72 ps bound at SS,
       so the bound and the slice's leaf bound are to be set from these pins
   * - signal slew
     - top, ``output633/A`` at 326.7 ps against 320 ps
     - the final swap stage's 300 ps bound missed one port buffer's net
   * - hold, flat, shift mode
     - -0.8 ps at FF on the top's reset hop of column 3
     - the top's reset hops against the routed slice
   * - record and levels
     - no row in ``runs/signoff.csv``; the slice's run is not a pass
     - follow from the closing pass
   * - flow time
     - the top's routed ECO routes every net again (48 min)
     - route only the touched nets, or leave the ECO nothing to do
