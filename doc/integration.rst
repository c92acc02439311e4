=========================
Chipata-LRO integration
=========================

``lro_top`` is the large receive offload engine of the storage DPU as one
hard block in ASAP7. Its die is 585.792 x 224.100 um. It holds the input
path, the dispatch spine, the output merge chain and the first register-ring
node, and eight copies of the hardened ``lro_slice`` in two rows of four. The
core clock ``clk`` runs at 1.25 ns and the register-ring clock ``ring_clk`` at
5.0 ns. Signals leave the block only at its west and east edges, and its
supply comes from a VDD and VSS bump array over its whole area.

The layout of release 1.1 is that of run R14, recorded in
``runs/r14_release.rst`` ("R14 Release 1.1 closing pass"). R14 rebuilt the
databases of the development build R13 (``runs/r13_scan_order.rst``, "R13
Scan chains along the clock tree") byte for byte, so the reasons for the
changes since release 1.0 are recorded there. Release 1.0 is the layout of
run R12 (``runs/r12_release.rst``). The slice's floorplan and placement are
byte for byte those of R10 and R12; the floorplan scripts, the pins, the
supply grid and the bump array are unchanged since R10, so the tables of
slice copies, pins and grid name the run that first recorded them (R10, or
R11's first pass at the top) and hold for R14. The top was placed again in
R14 on the slice's clipped abstract. Every measured figure names its run. Periods and port budgets are those of the constraints in
``constraints/``, and the bump array is that of ``flow/lro_top/bump_map.csv``.
The ports, data formats and handshakes are given in doc/interface.rst
("Chipata-LRO interface", section "Ports"), and the reasons behind the
floorplan in doc/specification.rst ("Chipata-LRO specification", section
"Floorplan and clocking").

Release 1.2
===========

Release 1.2 changes the slice counter FLUSHES, which from this release
counts only the flushes that queue a builder job (doc/interface.rst,
"Chipata-LRO interface", slice register table). The change is an ECO on the
routed slice of release 1.1: no cell moved, two gates were removed, none
added apart from two filler cells in their sites, and 16 nets were routed
again. The clock tree, the pins, the outline and the grid are release 1.1's,
and in R16 the top's own layout was release 1.1's. Release 1.2 also mends
the top's column grant (doc/interface.rst, "DMA output"), which is top logic,
so its top is laid out again from the patched RTL, inside release 1.1's
outline and with its ports, pin sides and bump map. The layout of release
1.2 is that of run R25 (``runs/r25_release_1_2_closing.rst``, "R25 Release
1.2 with the column grant: the closing pass"): the ECO slice as in R16
(``runs/r16_release.rst``) and the new top. The top's reasons are recorded
in R24 (``runs/r24_release_1_2_column_grant.rst``). R25's view manifest,
with each file's digest, is ``runs/r25/views_manifest.txt``.

``make eco-views`` writes the views of release 1.2 into ``build/eco/views/``.
Against release 1.1's views (R14), R25's compare as follows. The slice's
figures were compared in R15, the development build of the ECO on release
1.1's databases; R25's slice netlist, timing models, abstract and scan
description have R16's digests.

.. list-table:: Views of release 1.2 against release 1.1
   :header-rows: 1
   :widths: 40 60

   * - view
     - against release 1.1
   * - ``lro_slice.lef``, ``lro_top.lef``, ``lro_slice_scan.json``,
       ``bumps.png``
     - the same files: the outlines, pins, slice chains and bump map are
       unchanged
   * - ``lro_slice.v``, ``lro_slice_*.spef``, ``lro_slice.gds``
     - new: the ECO's netlist, wiring and layout. R25's slice GDS, SPEF and
       SDC files differ from R16's by digest; R16's files are not kept, so
       their content was not compared. R15 found such files of two builds
       of the same slice to differ in the GDS time stamps, the SPEF date
       line and the order of two SRAMs' derate lines in the SDC
   * - ``lro_slice_*.lib``
     - new: the clock-to-output arc of ``agg_data[62]`` is up to 10.4 ps
       slower at SS (8.8 ps at the next load), because the ECO routed that
       output's net again, and every other value moves by less than 1 ps;
       the slice's area is smaller by the two removed gates
   * - ``lro_slice_func.sdc``, ``lro_slice_shift.sdc``
     - the same constraints; two timing-derate lines of one SRAM are written
       in another order
   * - ``lro_top.v``, ``lro_top_*.spef``, ``lro_top_*.lib``,
       ``lro_top_func.sdc``, ``lro_top_shift.sdc``, ``lro_top.gds``
     - new: the top laid out again with the column grant (19,676 cells at
       synthesis against 16,862)
   * - ``lro_top_scan.json``
     - new: the same 104 chains, 96 of them through the slices, with 7,559
       of the top's own flops against 6,515

Chip integration therefore takes again every view but the two abstracts,
the slice's scan description and the bump picture.

32-window derivative
====================

Release 2.0, in development, is a derivative of release 1.2 with 32 windows
a slice (doc/specification.rst, "Chipata-LRO specification", chapter
"32-window derivative"). Release 1.2 remains the shipping design. The
derivative's top level ``lro_top_w32`` keeps the cell name ``lro_top`` and
every port of release 1.2, and only ``scan_in`` and ``scan_out`` widen to
112 bits (doc/interface.rst, "Chipata-LRO interface", section "32-window
derivative"). Its planned die is 767.232 x 231.120 um, with eight copies of
the 187.488 x 98.280 um slice ``lro_slice_w32`` and a bump map of its own,
``flow/lro_top_w32/bump_map.csv``.

The derivative's views have the files of the table under "Hand-off views",
written by ``make w32-views`` into ``build/w32/views/lro_slice_w32/`` and
``build/w32/views/lro_top_w32/``, with each file named after its level. The slice's abstract, timing
models and GDS structure are named ``lro_slice_w32``, so they never take the
place of release 1.2's ``lro_slice`` in a library or merge that holds both
releases. The merged top GDS holds the structure ``lro_slice_w32`` and no
structure named ``lro_slice``. ``make w32-gds-names`` checks this, and on the
merged top GDS of R18 and again of R23 it found ``lro_slice_w32`` placed
eight times and no ``lro_slice``.

``make w32-views`` wrote the 25 views of the derivative from the databases
of R22 (slice) and R23 (top), at commit 0ef7dad; their manifest, with each
file's digest, is in ``runs/r23/views_manifest.txt``. Those runs are
development builds with misses on their pending list, so these views are for
trial integration only, and this document gives no measured figure of them.

Hand-off views
==============

``make views`` writes the views of both levels from their final databases
into ``build/views/lro_top/`` and ``build/views/lro_slice/``, with a manifest
(``build/views/README.txt``) that lists every file, the script that wrote it,
its source and its SHA-256 digest. The sessions' logs go to
``build/views/work/``, which is no view. The build root is chosen with
``VIEWS_BUILD`` (``build`` by default). The target stops when an input is
missing, when the slice's views are older than the database they describe, or
when a session fails. The views of release 1.1 were written by R14's
closing pass from its databases; their manifest, with each file's digest, is
in ``runs/r14/views_manifest.txt`` (release 1.0's in
``runs/r12/views_manifest.txt``).

.. list-table:: Views of one level (``LEVEL`` is ``lro_top`` or ``lro_slice``)
   :header-rows: 1
   :widths: 32 68

   * - file
     - content
   * - ``LEVEL.gds``
     - the level's final GDS, the top's with the slice's layout merged in
   * - ``LEVEL.lef``
     - abstract with the outline, the pins and an obstruction on every layer
       the level uses, every shape inside the outline
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models of the routed level, one corner a session, from the
       ``func`` constraints without driving cells
   * - ``LEVEL.v``
     - netlist of the final database
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics of the routed level
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode as OpenSTA resolved them on the routed level
   * - ``LEVEL_scan.json``
     - the level's scan chains traced in the routed database: for each chain
       its index, clock, ``scan_in`` and ``scan_out`` ports, length,
       inversions and parity, and its flops in shift order; a top chain that
       runs through a slice names the instance and the slice's own chain
   * - ``bumps.png`` (top only)
     - the bump array over the top, VDD pads filled and VSS pads open

The abstract of release 1.0 drew its obstructions 23 nm past the slice's
top edge (94.793 um against 94.77 um). From release 1.1 the flow clips the
abstract to its outline, and ``make views`` refuses one with a shape outside
it. The scan descriptions are new in release 1.1. In ``shift`` mode
``scan_en`` and ``test_mode`` are held at 1, as each description's ``shift``
entry names them, and pattern generation across the slices can read the
slice's description once and the top's for the eight copies.

The kit has one extraction rule file (``rcx_patterns.rules``), so each level
has a single extraction. Its three SPEF files are copies of it under the corner
names and have the same content.

.. list-table:: Corners, as the kit's Liberty files declare them
   :header-rows: 1
   :widths: 25 25 25 25

   * - corner
     - process
     - supply
     - temperature
   * - ``slow``
     - SS
     - 0.63 V
     - 100 C
   * - ``typical``
     - TT
     - 0.70 V
     - 25 C
   * - ``fast``
     - FF
     - 0.77 V
     - 0 C

The timing models carry the level's own clock insertion delay, a transition
limit of 320 ps on every input pin and, on every output pin, the load at which
the pin's own transition reaches 320 ps. Since R11 the top is placed, clocked
and repaired on the routed slice's views, so its repair works against these
limits on the nets into and out of the slices. The SRAM macros of the slice
have typical-only views in the kit, which the flow reads at every corner with
a 10% derate.

Floorplan
=========

Top
---

The core is inset 2.16 um from every die edge. The slices stand in a north
and a south row, and the spine between them runs the whole width of the core
from y = 96.930 um to y = 127.170 um (30.24 um). Column k holds slices k and
k + 4, and the columns are 146.448 um apart, which leaves channels of 4.32 um
between them. The south row is mirrored about the x axis, so that the port
edge of every slice faces the spine.

.. list-table:: Slice copies in the top (R11, first pass)
   :header-rows: 1
   :widths: 22 10 10 22 12 10 14

   * - instance
     - column
     - row
     - lower-left corner (um)
     - orientation
     - ring hop
     - scan chains
   * - ``g_slice[0].u_slice``
     - 0
     - north
     - 2.160, 127.170
     - R0
     - 1
     - 8 to 19
   * - ``g_slice[1].u_slice``
     - 1
     - north
     - 148.608, 127.170
     - R0
     - 3
     - 20 to 31
   * - ``g_slice[2].u_slice``
     - 2
     - north
     - 295.056, 127.170
     - R0
     - 5
     - 32 to 43
   * - ``g_slice[3].u_slice``
     - 3
     - north
     - 441.504, 127.170
     - R0
     - 7
     - 44 to 55
   * - ``g_slice[4].u_slice``
     - 0
     - south
     - 2.160, 2.160
     - MX
     - 2
     - 56 to 67
   * - ``g_slice[5].u_slice``
     - 1
     - south
     - 148.608, 2.160
     - MX
     - 4
     - 68 to 79
   * - ``g_slice[6].u_slice``
     - 2
     - south
     - 295.056, 2.160
     - MX
     - 6
     - 80 to 91
   * - ``g_slice[7].u_slice``
     - 3
     - south
     - 441.504, 2.160
     - MX
     - 8
     - 92 to 103

Standard cells stand in the spine only. Placement blockages cover both slice
rows and their channels over the whole core width, and the row next to each
slice row is left empty, so the channels hold no cells.

The top's abstract obstructs the implant layers and M1 to M9 over the whole
die width from y = 2.151 um to y = 221.949 um, which is the extent of the
top's own shapes. Nothing of the parent can be routed over the block. A halo
that the parent must keep around the block is not stated.

Top pins
--------

Signal pins sit on the west and east edges only. In the spine they alternate
between M4 and M6 in the order listed, from south to north, and the scan pins
use M4 in the margins beside the slice rows. Each pin is one wire width wide
and eight widths deep. The supply pins are the M9 straps described under
power.

.. list-table:: Top pins (R11, first pass)
   :header-rows: 1
   :widths: 10 52 12 26

   * - edge
     - ports, south to north
     - layers
     - y (um)
   * - west
     - ``scan_in[51:0]``
     - M4
     - 3.036 to 95.052
   * - west
     - ``ring_in``, ``rst_n``, ``ring_rst_n``, ``ring_clk``,
       ``seg_desc[63:0]``, ``clk``, ``seg_valid``, ``seg_ready``,
       ``seg_desc[127:64]``, ``scan_en``, ``test_mode``
     - M4, M6
     - 97.164 to 126.972
   * - west
     - ``scan_in[103:52]``
     - M4
     - 129.036 to 221.052
   * - east
     - ``scan_out[51:0]``
     - M4
     - 3.036 to 95.052
   * - east
     - ``dma_valid``, ``dma_ready``, ``dma_data``, ``ring_out``
     - M4, M6
     - 97.040 to 127.068
   * - east
     - ``scan_out[103:52]``
     - M4
     - 129.036 to 221.052

Signal routing inside the top uses M2 to M7, and its clocks M4 to M7. M8 and
M9 carry power only.

Slice
-----

The slice is 142.128 x 94.770 um. Its 450 signal pins are on M5 along the
edge that faces the spine, which is its south edge in its own orientation.
Its supply pins are its M6 straps. It routes signals on M2 to M6 and clocks
on M4 to M6, and its abstract obstructs the implant layers and M1 to M6 over
the whole outline, so the top routes over it on M7 only. Four of its five SRAM
macros stand in a row along its north edge and the fifth below them (section
"Slice outline and macro row" of the specification).

.. list-table:: Slice pins along the port edge, in the slice's own orientation (R10)
   :header-rows: 1
   :widths: 50 50

   * - ports, west to east
     - x (um)
   * - ``ring_in``
     - 0.732 to 7.212
   * - ``seg_valid``, ``seg_desc``, ``seg_credit``
     - 7.596 to 64.092
   * - ``scan_in``, ``test_mode``, ``scan_en``, ``rst_n``, ``clk``,
       ``ring_clk``, ``ring_rst_n``, ``scan_out``
     - 65.484 to 76.668
   * - ``agg_ready``, ``agg_valid``, ``agg_data``
     - 77.964 to 138.108
   * - ``ring_out``
     - 138.300 to 141.996

Power
=====

Grids
-----

The two levels share one supply pair, VDD and VSS, with no switched domain.
Straps of the two nets alternate within every pitch.

.. list-table:: Supply grid (slice R10, top R11, first pass)
   :header-rows: 1
   :widths: 12 14 12 22 40

   * - level
     - layer
     - direction
     - width and pitch (um)
     - use
   * - slice
     - M1, M2
     - horizontal
     - 0.018 at 0.54
     - rails along the rows
   * - slice
     - M5
     - vertical
     - 0.120 at 5.376
     - strap pairs, VDD and VSS 0.072 apart, which take the SRAMs' M4 supply
       pins
   * - slice
     - M5
     - vertical
     - 0.120 at 1.344
     - extra straps over the window-state macro only
   * - slice
     - M6
     - horizontal
     - 0.288 at 5.376
     - strap pairs, VDD and VSS 0.096 apart, which are the slice's supply pins
   * - top
     - M1, M2
     - horizontal
     - 0.018 at 0.54
     - rails in the spine
   * - top
     - M5, M6
     - vertical, horizontal
     - as in the slice
     - straps over the spine, and on M6 in the channels
   * - top
     - M7
     - vertical
     - 0.544 at 10.752
     - straps over the whole die, landing on the slices' M6 pins
   * - top
     - M8
     - horizontal
     - 1.6 at 10.0
     - straps over the whole die
   * - top
     - M9
     - vertical
     - 1.6 at 10.0
     - straps over the whole die, which are the top's supply pins

On M8 and M9 the VDD straps lie at 9.66 + 10 n um and the VSS straps at
4.66 + 10 n um, so any 16 um pad covers straps of both nets.

Bumps
-----

The bump array is a VDD and VSS checkerboard of 5 rows and 12 columns at
50 um pitch, 30 pads of each net, each pad 16 um square. Its map is
``flow/lro_top/bump_map.csv``, and ``build/views/lro_top/bumps.png`` draws it
over the top.

.. list-table:: Bump array
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - pad centres, x (um)
     - 17.16 + 50 c, for columns c = 0 to 11
   * - pad centres, y (um)
     - 12.05 + 50 r, for rows r = 0 to 4
   * - net of bump ``Br_c``
     - VDD when r + c is even, VSS otherwise
   * - pad
     - 16 um square, centred midway between a VDD and a VSS strap of M9

Joining the DPU
---------------

The top's VDD and VSS pins are its M9 straps, and its GDS holds no V9 or pad
shapes. Each pad of the DPU connects to the two M9 straps of its own net that
it covers, as the project's analysis models it (three feed points on each of
those straps, at the pad's centre and 1 um inside its north and south edges).
The pads, the V9 cuts under them and the DPU's grid above them belong to the
DPU. Whether the DPU's bumps follow this map, and the drop in the DPU above
the pads, are not stated. Sign-off checks that the committed feed points
(``signoff/lro_top.power.toml``) equal those of the grid it builds.

IR drop
=======

The limit is 3% per rail at 1.25 times peak power, shared as 1.8% from the
bumps to the slice pins and 0.6% inside the slice at peak (section "IR-drop
split" of the specification). ``make own-ir`` solves the static drop of each
rail with every instance at 1.25 times its power from sign-off's workload run,
feeds the top at the bump feed points and each slice at its M6 pins, and adds
the slice's own drop to the top's drop at each slice position. The SRAMs are
taken at fixed figures (2.0 mW for each 64 x 256 and 256 x 64 macro, 0.8 mW
for the 32 x 46 macro), so every figure below is an estimate.

The table holds the figures of R14's closing pass (``runs/r14/own_checks.txt``).
Release 1.0 (R12) read 1.244% on VDD at ``g_slice[7].u_slice`` and 1.172% on
VSS at ``g_slice[0].u_slice``; release 1.1 draws less power in both levels.

.. list-table:: Static IR drop at 1.25 times peak power, supply 0.7 V, limit 21.00 mV (3%) a rail (R14, estimate)
   :header-rows: 1
   :widths: 24 10 14 14 14 12 12

   * - slice
     - rail
     - top (mV)
     - slice (mV)
     - total (mV)
     - total
     - status
   * - ``g_slice[0].u_slice``
     - VDD
     - 6.079
     - 2.413
     - 8.492
     - 1.213%
     - pass
   * - ``g_slice[1].u_slice``
     - VDD
     - 4.957
     - 2.413
     - 7.370
     - 1.053%
     - pass
   * - ``g_slice[2].u_slice``
     - VDD
     - 5.600
     - 2.413
     - 8.013
     - 1.145%
     - pass
   * - ``g_slice[3].u_slice``
     - VDD
     - 6.065
     - 2.413
     - 8.478
     - 1.211%
     - pass
   * - ``g_slice[4].u_slice``
     - VDD
     - 6.106
     - 2.413
     - 8.519
     - 1.217%
     - pass
   * - ``g_slice[5].u_slice``
     - VDD
     - 5.032
     - 2.413
     - 7.445
     - 1.064%
     - pass
   * - ``g_slice[6].u_slice``
     - VDD
     - 5.596
     - 2.413
     - 8.009
     - 1.144%
     - pass
   * - ``g_slice[7].u_slice``
     - VDD
     - 6.123
     - 2.413
     - 8.536
     - 1.219%
     - pass
   * - ``g_slice[0].u_slice``
     - VSS
     - 5.700
     - 2.284
     - 7.984
     - 1.141%
     - pass
   * - ``g_slice[1].u_slice``
     - VSS
     - 4.213
     - 2.284
     - 6.497
     - 0.928%
     - pass
   * - ``g_slice[2].u_slice``
     - VSS
     - 4.460
     - 2.284
     - 6.744
     - 0.963%
     - pass
   * - ``g_slice[3].u_slice``
     - VSS
     - 5.551
     - 2.284
     - 7.835
     - 1.119%
     - pass
   * - ``g_slice[4].u_slice``
     - VSS
     - 5.607
     - 2.284
     - 7.891
     - 1.127%
     - pass
   * - ``g_slice[5].u_slice``
     - VSS
     - 4.193
     - 2.284
     - 6.477
     - 0.925%
     - pass
   * - ``g_slice[6].u_slice``
     - VSS
     - 4.353
     - 2.284
     - 6.637
     - 0.948%
     - pass
   * - ``g_slice[7].u_slice``
     - VSS
     - 5.466
     - 2.284
     - 7.750
     - 1.107%
     - pass

The worst slice on VDD is ``g_slice[7].u_slice`` at 8.536 mV (1.219%), and on
VSS ``g_slice[0].u_slice`` at 7.984 mV (1.141%). In R14 the analysis drew
17.971 mW in each slice and 4.697 mW in the top's own cells, both at 1.25
times. Sign-off's power for the slice in R14, which takes the SRAMs' power
from their Liberty views, is 27.94 mW at TT, against 14.38 mW a slice in this
analysis before the factor of 1.25. The method takes each slice as one node
at the top, so the drop at its far pins is optimistic.

Sign-off's own IR check passed at both levels. At the top, in R14, it found
1.436% on VDD and 1.256% on VSS from the bumps to the slice pins, against the
1.8% share (R12: 1.456% and 1.274%). At the slice, in R14 as in R12, it
found 0.507% on VDD and 0.500% on VSS, against the 0.6% share.

Clocks
======

Both clocks enter at the west end of the spine and are asynchronous to each
other. ``clk`` runs east on a trunk of repeaters with one tap per column, and
the top's tree is balanced against the routed slice's own insertion delay, so
that the spine registers that talk to a slice see its tap plus that delay.
Each tap feeds two groups, the column's registers and its clock gates, and
each group sits behind a delay chain of its own that is sized to the column's
target. In R14, as in R11 and R12, the register groups' chains have 4, 6, 6 and
6 stages in columns 0 to 3, and the clock-gate groups' chains 2 stages each.
``ring_clk`` has a small tree of its own at each level. At the top, the two
slices of a column take ``ring_clk`` from a tap of their own at the spine
between their pins, as they take ``clk``, fed from a leaf of the top's
``ring_clk`` tree with a repeater every 60 um (since R12). The slices'
``ring_clk`` pins then saw 15 to 17 ps of slew at FF in R12, and their
``clk`` pins 21 to 28 ps (``runs/r12/flat_ring_path_r12.txt``; not measured
again in R14). Clock gates are ASAP7
ICG cells whose test enable is ``scan_en``.

.. list-table:: Clocks at the top pins
   :header-rows: 1
   :widths: 14 14 14 58

   * - clock
     - ``func``
     - ``shift``
     - use
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - datapath, slices, spine and counters
   * - ``ring_clk``
     - 5.0 ns
     - 10 ns
     - register ring and configuration registers

Every clock and mode has 40 ps of setup and 10 ps of hold uncertainty, and
cells and nets are derated by 5% early and late.

.. list-table:: Mean insertion delay and skew over the register clock pins (``make measure``, R14)
   :header-rows: 1
   :widths: 16 16 12 14 20 22

   * - level
     - clock
     - corner
     - registers
     - insertion (ps)
     - skew (ps)
   * - top
     - ``clk``
     - SS
     - 6,339
     - 587.6
     - 42.1
   * - top
     - ``clk``
     - FF
     - 6,339
     - 367.5
     - 29.9
   * - top
     - ``ring_clk``
     - SS
     - 180
     - 395.7
     - 58.0
   * - top
     - ``ring_clk``
     - FF
     - 180
     - 255.5
     - 6.0
   * - slice
     - ``clk``
     - SS
     - 7,360
     - 251.1
     - 67.0
   * - slice
     - ``clk``
     - FF
     - 7,360
     - 145.9
     - 38.5
   * - slice
     - ``ring_clk``
     - SS
     - 345
     - 173.3
     - 8.0
   * - slice
     - ``ring_clk``
     - FF
     - 345
     - 98.9
     - 7.4

In release 1.0 (R12) the top's ``clk`` read 592.5 and 371.4 ps of insertion
with 46.3 and 37.9 ps of skew at SS and FF, and the slice's 252.2 and 146.4
ps with 62.8 and 36.9 ps.

The top's figures leave out the slices' own registers. Sign-off checks the
skew of the top's port registers about the mean arrival of their clock, and
the clock slew at TT.

.. list-table:: Clock checks of the top's sign-off (R14)
   :header-rows: 1
   :widths: 40 20 20 20

   * - check
     - corner
     - result
     - bound
   * - port skew, ``clk``, 512 port registers
     - SS
     - 27.8 ps
     - 62.5 ps
   * - port skew, ``ring_clk``, 17 port registers
     - SS
     - 40.7 ps
     - 250 ps
   * - clock slew, 6,519 clock pins
     - TT
     - 51.3 ps
     - 60 ps

Release 1.0 (R12) read 21.0 ps, 51.9 ps and 59.8 ps. The top's clock stage
now upsizes each leaf driver whose sinks read over 55 ps of slew at SS on
placement wires, and the worst pin, ``east_seg_desc[13]/CLK``, went from
59.8 to 51.3 ps.

Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each goes
through a synchronizer that asserts at once and releases after two flops of
its domain, followed by two ordinary flops. ``rst_n`` then reaches the slices
through a reset chain in each column, and ``ring_rst_n`` through one more
flop. In ``test_mode`` each pin drives its reset directly.
Either reset may be asserted alone and in any cycle, and ``rst_n`` is held low
for at least 8 ``clk`` cycles. No port accepts a transfer while the logic
behind it is in reset.

.. list-table:: Reset timing at the top pins
   :header-rows: 1
   :widths: 30 70

   * - event
     - effect
   * - ``rst_n`` falls
     - ``seg_ready`` and ``dma_valid`` are 0 from the 5th ``clk`` edge
   * - ``rst_n`` rises
     - ``seg_ready`` rises at the 9th ``clk`` edge
   * - ``ring_rst_n`` rises
     - words on ``ring_in`` at the 1st to 4th ``ring_clk`` edges are dropped,
       and the word at the 5th edge is taken

The specification sets no order on the two releases. After ``rst_n`` ends,
each slice clears its flow cache and reloads its configuration over the
domain crossing, and it returns its credits only once the reload has landed.
If ``ring_rst_n`` is still asserted then, the reload waits for it.
Descriptors that the top accepts before the credits return wait in the top.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - lost
     - kept
   * - ``rst_n``
     - all ``clk`` state: flow caches, windows, segments and beats in flight,
       counters and the configuration copies
     - the ring and its registers, including the counter snapshots
   * - ``ring_rst_n``
     - ring registers (back to their reset values), counter snapshots and
       packets on the ring
     - the ``clk`` side, which works on its old configuration until the
       transfer after the release brings the reset values

The cycle rules at every port are given in doc/interface.rst, section "Reset
at the ports", and the reset chains in the specification, section "Resets".

Port timing budgets
===================

Each budget is a delay outside the top, counted from the clock edge as it
arrives at the register nearest the mean arrival of that clock inside the top
(OpenSTA's ``-reference_pin``, set by ``at_mean_arrival``). The top's insertion
delay is therefore not part of the budget, and the DPU's registers at the
other end of a port are taken to be clocked in step with the top's mean
arrival (``clk`` 587.6 ps at SS and 367.5 ps at FF in R14).
The constraints assume a BUFx4_ASAP7_75t_R driving every input and 10 fF on
every output.

.. list-table:: Top port budgets (ps), maximum and minimum external delay
   :header-rows: 1
   :widths: 30 14 14 21 21

   * - ports
     - direction
     - clock
     - ``func``
     - ``shift``
   * - ``seg_valid``, ``seg_desc``
     - in
     - ``clk``
     - 500, 0
     - 500, 0
   * - ``seg_ready``
     - out
     - ``clk``
     - 500, 0
     - 500, 0
   * - ``dma_ready``
     - in
     - ``clk``
     - 625, 0
     - 625, 0
   * - ``dma_valid``, ``dma_data``
     - out
     - ``clk``
     - 625, 0
     - 625, 0
   * - ``ring_in``
     - in
     - ``ring_clk``
     - 2,250, 0
     - 2,250, 0
   * - ``ring_out``
     - out
     - ``ring_clk``
     - 2,250, 0
     - 2,250, 0
   * - ``scan_in``
     - in
     - by chain
     - held at 0
     - 2,500, 0
   * - ``scan_out``
     - out
     - by chain
     - 50, 0
     - 2,500, 0
   * - ``rst_n``, ``ring_rst_n``
     - in
     - none
     - 1,250 to any register, no hold check
     - 1,250 to any register, no hold check
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - held at 0
     - held at 1

Chain 7 and chain 8 + 12 s + 11 of each slice s are ``ring_clk`` chains, and
their scan ports take the ``ring_clk`` budgets. All other scan ports take the
``clk`` budgets. The reset delay is a maximum delay that ignores clock latency.
Inside the top, every path between the two clocks is bounded to 1,250 ps
without clock latency and has no hold check.

Scan
====

Every flop is a scan flop except the two asynchronous flops of each reset
synchronizer. A chain holds the flops of one clock domain only and at most
1,000 flops. From release 1.1 the flow stitches each level's chains after its
clock tree, in a depth-first walk of the tree, so that flops on one leaf stay
together and a hop between leaves crosses at the lowest branch the two flops
share (doc/specification.rst, section "Test"). Release 1.0 stitched them by
location before the tree. The chain count, the ports and the lengths are the
same in both. The top has 104 chains, eight of its own and the twelve of
each slice s as chains 8 + 12 s to 8 + 12 s + 11. Every flop inverts the
chain once (QN to the next scan input), so a chain of odd length returns its
input inverted.

.. list-table:: Scan chains (R14, lengths as in R10 and R11)
   :header-rows: 1
   :widths: 30 18 18 16 18

   * - chains
     - domain
     - flops a chain
     - parity
     - flops in all
   * - top chains 0, 2, 3, 4 and 6
     - ``clk``
     - 905
     - odd
     - 4,525
   * - top chains 1 and 5
     - ``clk``
     - 906
     - even
     - 1,812
   * - top chain 7
     - ``ring_clk``
     - 178
     - even
     - 178
   * - slice chains 0 to 4 and 6 to 10
     - ``clk``
     - 669
     - odd
     - 6,690 a slice
   * - slice chain 5
     - ``clk``
     - 670
     - even
     - 670 a slice
   * - slice chain 11
     - ``ring_clk``
     - 345
     - odd
     - 345 a slice

The lengths are those of the stitch stage's report of R14
(``build/LEVEL/reports/scan_chains.txt``), the same as release 1.0's. The
report also counts, for each domain, the leaves of its tree, the hops that
change leaf, how many of them go to a sibling leaf, and how many capture on a
flop that is clocked later at FF than the one that launches. In R14 the
slice's ``clk`` chains visit 922 leaves and change leaf 921 times, 676 of them
to a sibling, and the latest such capture is 18.9 ps later; the top's visit
782 leaves. The top's ``ring_clk`` chain crosses once from the register tree
into the counters' gated shadow tree, which is clocked up to 92.9 ps later,
so a few of its hops keep hold buffers. Scan wire, with the port
connections, is 27.1 mm in the slice (10.2 mm in release 1.0) and 23.9 mm in
the top's own chains.

``make scan-hops-LEVEL`` reports the hold slack at FF in shift mode of every
scan hop on the database after the tree and the chains and before hold
repair, split by hops whose two flops share a clock leaf and hops that cross
leaves. ``make measure`` counts the hold buffers of the routed level by the
class of endpoint they serve. In R14 the slice has 72 on scan hops of its
1,198 and the top 126 of its 1,289 (release 1.0: 4,880 of 5,804 and 4,794 of
6,135).

.. list-table:: Test modes
   :header-rows: 1
   :widths: 16 14 14 56

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.25 ns, ``ring_clk`` 5.0 ns
   * - ``shift``
     - 1
     - 1
     - both from the tester at 10 ns

In ``shift`` every flop takes its scan input, every clock gate is open, and
the reset pins reach the registers through the test bypass, so the tester
holds ``rst_n`` and ``ring_rst_n`` still while it shifts. ``make
scan-flush-lro_top`` checks the chains of the final top netlist with the
slice netlist linked in Icarus. It drives both clocks from one 10 ns clock
with ``scan_en`` and ``test_mode`` at 1 and both resets high, shifts a random
stream 64 bits longer than the longest chain through every chain, and compares
each ``scan_out`` with its chain's length and parity. All 104 chains passed in
970 shift cycles in R14, as in R10 to R12. The slice's own run passed its 12
chains in 734 shift cycles in R14, as in R10 and R12.

Register ring
=============

Configuration and counters are reached over a 16-bit ring in the ``ring_clk``
domain. It enters the top node at ``ring_in`` on the west edge, passes the
slices in the order of the ring hops given under the floorplan, and leaves at
``ring_out`` on the east edge. A packet is a header word and a data word, and a
request is addressed by hop count, so the slices are identical and have no
strap pins. The packet format and node rules are given in doc/interface.rst,
section "Register ring", and the configuration and counter map of both node
kinds in section "Registers" (subsections "Slice node", "Top node",
"Counters" and "Configuration").

Open items
==========

Both levels pass their whole sign-off runs and their release runs in R14's
closing pass, ``signoff/pending`` is empty, and the project's own checks
pass, so the design is signed off (release 1.1). The results of R14 are
these:

.. list-table:: Results of R14
   :header-rows: 1
   :widths: 32 68

   * - check
     - result
   * - sign-off, whole runs
     - slice SIGNOFF PASS, 28 checks passed; top SIGNOFF PASS, 30 checks
       passed
   * - sign-off, release runs
     - slice SIGNOFF PASS, 29 checks passed; top SIGNOFF PASS, 31 checks
       passed
   * - sign-off, setup at SS
     - slice +15.2 ps, top +98.0 ps
   * - sign-off, hold at SS, TT and FF
     - top +11.5, +13.7 and +7.6 ps; slice +20.5, +10.2 and +0.9 ps
   * - sign-off, port skew at SS and clock slew at TT
     - top 27.8 ps against 62.5 ps, 51.3 ps against 60 ps
   * - sign-off, gate-level bench
     - 20 of 20 runs pass at each level
   * - ``make flat-timing``
     - setup met at SS with +15.2 ps on a path inside a slice, hold met with
       +11.5 ps at SS and +4.8 ps at FF
   * - ``make fourstate-lro_top`` and ``make scan-flush-lro_top``
     - pass, 104 chains
   * - ``make latency``
     - at most 6 cycles from the slice input to the bitmap over 17 segments,
       pass
   * - ``make model``
     - the window protocol, pipeline safety and pipeline liveness models pass

The thinnest margins are the slice's hold at FF in shift mode (+0.9 ps, a
path from the ``scan_in[9]`` port into its chain's first flop) and the top's
slew at SS (317.6 ps against 320 ps on a slice's ``ring_in[12]`` pin).
Release 1.0's thin margins, the slice's setup (+4.1 ps), flat hold at FF
(+1.1 ps) and the top's clock slew at TT (59.8 ps), are wider in release 1.1.

The following are not checked by any recorded run, or hold only as stated.

* The SRAM macros (``fakeram7_64x256``, ``fakeram_256x64``,
  ``fakeregfile_32x46``) have no layout in the kit, so their cells in both
  GDS files are empty, and their Liberty views are typical only.
* The flow-cache macro is assumed to hold its read output while its chip
  enable is low. The macro models do so, and the hard macros must too
  (specification, section "Flow cache").
* The kit has no antenna rules, so antennas are not checked.
* Sign-off runs DRC on a sample of windows, 36 of 150 at the slice and 272
  of 1,357 at the top (R14, as in R10 to R12).
* The slice's RTL proof left 121 of 24,437 compare points to random
  simulation (R10).
* The IR figures rest on the SRAMs' fixed power figures and sign-off's power
  figures on their Liberty views, so both are estimates.
* The SPEF of every corner comes from the one extraction.
