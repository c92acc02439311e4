======================================================
R09 Output register names, repair on route, top route
======================================================

This run took the routed slice of R08 through the fill stage of commit
b31cac8 and a second whole ``signoff run``, tried the repair on the routed
database, and ran the top's detailed route again from its global route of
R08. The bench of commit 8e7bf49 was used.

Output port parasitics
======================

In R08 sign-off found partial parasitics on 206 output port nets, and the
timer warned of pins it could not find:

.. code-block:: text

   [WARNING STA-1652] .../parasitics/TT.spef line 1892960, pin agg_data[0]:12 not found.

Synthesis names an output register after its port, so the flop that drives
``agg_data[0]`` through a buffer is itself called ``agg_data[0]``. A SPEF
node of the port net (``agg_data[0]:12``) then reads as pin ``12`` of that
instance, and the net loses its parasitics. Every one of the 206 nets has
such a namesake. The fill stage now renames each instance that bears the
name of a net (``agg_data[0]`` becomes ``agg_data_reg[0]``), before fill and
extraction:

.. code-block:: text

   [INFO FLW-0073] 206 instances renamed apart from nets of the same name

The top has 256 such instances (``dma_data``), which its fill stage will
rename the same way.

Slice sign-off
==============

``signoff run signoff/lro_slice.toml -j 5`` on the renamed slice, with the
layout otherwise that of R08:

.. list-table::
   :header-rows: 1

   * - check
     - R08
     - R09
   * - parasitics
     - 206 nets partial at every corner
     - pass (the pending row was stale and is removed)
   * - power
     - stopped
     - pass, 28.24 mW at TT on the workload, 22.36 mW of it in the macros'
       Liberty figures (an estimate)
   * - ir
     - stopped
     - fail: 1.92% on VDD (13.4 mV) and 1.79% on VSS against 0.6%, worst
       at ``u_tracker.u_merge.g_macro[0].u_regfile.u_macro`` near the east
       edge
   * - equiv, gatesim, lvs, drc, routing
     - pass
     - pass, with the renamed registers
   * - mutants
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20, with the new bench steps
   * - slack, electrical, clocks, rtl
     - open
     - open, unchanged (see below)

``power_mw`` was recorded into ``runs/signoff.csv`` by a run of the power
check alone with ``--record``.

The slice's own drop is three times its share of the budget, and it is
local. In sign-off's voltage map (``ir/VDD.voltage.csv``) the window-state
macro ``u_tracker.u_merge.g_macro[0].u_regfile.u_macro`` drops 13.4 mV,
while no other point of the slice drops more than 3.1 mV. The macro takes
4.43 mW in 6.08 x 16.8 um at the east edge, and its eleven M4 supply rails a
net meet the core grid's M5 straps (5.376 um pitch) at one strap pair. The
macro grid therefore needs M5 straps of its own over that macro, which
needs a new grid stage and so a new placement and route.

A trial outside the flow built the grid stage again with a macro grid for
the window-state macro alone (M5 straps 0.12 um wide at a 1.344 um pitch,
joined to its M4 rails and to the M6 straps) and placed the slice on it.
OpenROAD's own grid analysis, with the flow's slow-corner power at its
default activity (24.8 mW), was run on both placed databases:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst point
   * - as built
     - 1.62% (11.4 mV)
     - 1.51%
     - the window-state macro
   * - with the macro's own straps
     - 0.86% (6.0 mV)
     - 0.75%
     - standard cells at (79.4, 27.0)

This is not sign-off's figure, which rests on the workload's activity at TT
and read at most 3.1 mV away from the macro. It shows that the macro's feed
is the cause, and that the fix moves the worst point into the standard-cell
area. That grid was then taken into the slice's grid stage, where it has
not yet been through routing or sign-off.

Repair on the routed database
=============================

With the scan inputs given the shift mode's hold budgets, the repair on the
routed slice found the 12 scan-input endpoints and inserted 30 hold
buffers, and one clock leaf driver (``clkbuf_leaf_169_clk_regs``, BUFx8
driving 12 flops, 107 ps slew at SS) was sized up to BUFx12 (77 ps at SS).
At global-route parasitics hold was then +5.0 ps and setup +43.3 ps. The
incremental detailed route of these 31 cells did not converge:

.. list-table::
   :header-rows: 1

   * - round
     - markers
     - time
   * - 0
     - 763
     - about 11 min
   * - 1
     - 701 at 70% of the round
     - 24 min so far, stopped

The repair is therefore kept behind ``REPAIR_ON_ROUTE=1`` and is off in the
flow. Two smaller issues were met on the way and are worked around in the
script: ``insert_buffer`` stopped in the detailed placer (signal 8 in
``Opendp::pointOffMacro``), so port buffers are made with the timer's
netlist commands, and the estimator stopped with EST-0104 when slack was
read after an edit while the incremental route was open. The scan-input
hold, the scan-input buffers and the one slow clock leaf stay open for the
next full route, where the stitch stage is to buffer the scan inputs and
the repair after the tree is to time them. An SLVT BUFx8 in the same
footprint would not suffice for the slew (93 ps at SS, about 63 ps at TT).

RTL proof
=========

The rtl check pairs registers by name, and synthesis breaks the pairing in
three ways: ``opt_mem_widen`` folds the words of three register arrays
(``u_output.head_copy``, ``u_builder.read_select`` and
``u_tracker.u_free_list.close_delay_window``) into one wide word,
``opt_merge`` merges 54 flops with equal inputs, and ``opt_dff`` removes
five flops without reset that only load 1 (``agg_data[96]`` and the
``queue_entry[k][0]`` bits). All 2,671 register points that fail are
unmatched, not shown different. A synthesis script that maps register
arrays to flops before the memory passes, keeps every register and starts
registers without reset at 0 gave 29,300 cells (+461) and a full rtl proof
(274 outputs, 7,822 registers and 786 macro inputs) on its own unplaced
netlist, in 92 s. It was not taken into the flow in this run, since every
stage of both levels would then be built again.

Top detailed route
==================

.. list-table::
   :header-rows: 1

   * - round
     - markers (8 threads)
   * - 0 to 4
     - 9,950, 1,342, 939, 127, 80
   * - 5 to 8
     - 57, 57, 45, 45
   * - 9
     - stopped after 3 h 50 min in all, with rounds of up to 25 minutes

After the seventh round the router alternated between its guide and stubborn
tile passes without removing a marker, and the stage writes nothing until
it ends, so it was stopped. The route stage now takes ``ROUTE_END_ITER``,
which the top sets to 10, and the top's route was started again with twelve
threads. It had not finished when this record was written, so the top still
has no fill, GDS, whole sign-off run, flat timing, scan flush, four-state
run, IR analysis or measurements.

Not run: the project's IR analysis at 1.25 times peak power (it needs the
top's power table), flat timing, and the top's own checks.
