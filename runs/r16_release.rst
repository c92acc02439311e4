================================
R16 Release 1.2 closing pass
================================

R16 is the closing pass of release 1.2: ``make deps``, then one ``make -j2
signoff model THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of commit
8ba9297 with its build folder linked to an empty folder. It rebuilt release
1.1 from synthesis, checked its databases against R14's digests, made the
FLUSHES ECO on the routed slice, merged the top's GDS with the ECO slice, ran
the whole sign-off of both ECO configurations with ``--record``, the
project's own checks on the ECO databases, the ECO's hand-off views, its
pictures and the models, and ended with exit status 0 by itself, with
no step by hand. The release runs of both ECO configurations followed on its
databases. Every stage ran with eight threads.

What the ECO changes and how its stages work is recorded in
``r15_flushes_eco.rst`` (R15, the development build of the same scripts on
R14's databases). R16 repeats R15's results from a clean checkout: the
ECO's databases and routed nets have R15's digests (section "Identity").

Closing pass
============

Times are from the start of the ``make`` command (06:40:38), read from the
stage logs, the databases' write times and sign-off's output. With ``-j2``
the ECO of the slice and its sign-off ran while release 1.1's top was built.

.. list-table::
   :header-rows: 1

   * - step
     - end
     - result
   * - patched copy of the sources, synthesis of the slice, the top and the
       ECO slice
     - 0:03
     - 28,953 cells a slice and 16,862 at the top for release 1.1; 29,390
       for the patched slice
   * - models (``make model``, beside the rest)
     - 0:04
     - window protocol 3,226,572 states, pipeline safety 3,420,126, pipeline
       liveness 76,334: pass
   * - release 1.1 slice, floorplan to global route
     - 0:14
     -
   * - release 1.1 slice, detailed route
     - 1:23
     - 13,622, 2,037, 1,512, 74, 8, 8 and 0 markers, in 69 minutes
   * - release 1.1 slice, final and timing views
     - 1:25
     - digests of the slice's ten files equal R14's
   * - ECO edit (``eco/flushes/slice.tcl``)
     - 1:26
     - 10 loads moved, 2 gates removed, 8 nets to route
   * - ECO routing rounds 1, 2 and 3, each with its check
     - 1:44
     - 4.8, 6.8 and 6.8 minutes; 8, 14 and 16 nets, no marker on a routed
       net after round 3
   * - ECO extraction and timing, final stage, GDS, three timing views
     - 1:48
     - setup +15.2 ps, hold +3.2 ps (func, extracted, in the stage)
   * - ECO slice, whole sign-off (``-j 8 --record``)
     - 2:01
     - ``SIGNOFF PASS lro_slice_eco: 30 passed``; ``runs/signoff.csv``
       unchanged
   * - release 1.1 top, floorplan to global route
     - 1:36
     - no overflow
   * - release 1.1 top, detailed route
     - 2:20
     - 9,316, 1,448, 845, 61, 7, 3 and 3 markers, in 44 minutes
   * - release 1.1 top, routed ECO (``route_eco``)
     - 3:08
     - route again 9,941, 1,403, 957, 95, 2, 2 and 0 markers
   * - release 1.1 top, swap and final
     - 3:10
     - digests of the top's eleven files equal R14's
   * - ECO top: database, DEF and netlist compared with release 1.1's, GDS
       merged with the ECO slice
     - 3:11
     -
   * - ECO top, whole sign-off (``-j 8 --record``)
     - 3:43
     - ``SIGNOFF PASS lro_top_eco: 31 passed``; ``runs/signoff.csv`` unchanged
   * - own checks on the ECO databases
     - 3:51
     - all pass (below)
   * - ECO views
     - 3:52
     - ``views: 25 files listed in build/eco/views/README.txt``
   * - ECO pictures
     - 3:52
     -

The pass took 3 hours 52 minutes 23 seconds (``/usr/bin/time``: 684% of one core on average, 16.1 GB at most), and ended with exit status 0. The slice's ECO, from release 1.1's final slice to
its timing views, took 24 minutes, and its whole sign-off 13, both while the
top was routed; so the ECO added to release 1.1's own build only the top's
ECO sign-off, the own checks, the views and the pictures (42 minutes after the
top's final database). R14 took 3 h 53 min for release 1.1 with its own
sign-off, own checks and views.

Identity
========

The ECO stage compares release 1.1's databases with ``eco/release_1_1.md5``
(R14's digests, which R13's build had as well) before it edits, and went on,
so the pass rebuilt these R14 files byte for byte: the slice's ``synth.v``,
``place.odb``, ``cts.odb``, ``stitch.odb``, ``eco.odb``, ``grt.odb``,
``route.odb``, ``final.odb``, ``final.v`` and ``final.def``, and the top's
``synth.v``, ``pdn.odb``, ``cts.odb``, ``stitch.odb``, ``eco.odb``,
``grt.odb``, ``route.odb``, ``route_eco.odb``, ``final.odb``, ``final.v`` and
``final.def``. As between R13 and R14, the top's ``place.odb`` differs in one
cell: ``_21954_`` (NOR2x1) at the same point, turned R180 here and MX in R14;
the clock stage's legalization gives the same ``cts.odb`` from both.

The ECO's files were compared with R15's working folder by MD5 digest and are
equal: the patched slice's ``synth.v``, ``eco_edit.odb``, each round's
database, ``route.odb`` and the list of routed nets. Sign-off's figures of
the ECO slice equal R15's in every item that ``--record`` keeps, so its
whole run left ``runs/signoff.csv`` as R15 had written it.

The ECO
=======

As in R15 (``r15_flushes_eco.rst``, sections "The netlist change", "Routing
the change" and "The frozen figures"): the counter's ten loads moved onto
``close_job`` and ``flush_job`` terms that S6 already forms, no cell was
added, ``_42331_`` (NAND2) and ``_42336_`` (OR3) were removed with their
reason listed in ``signoff/lro_slice_eco.toml``, and the fill stage put two
DECAPx2 fillers in their sites. The ECO routed the 8 nets whose pins changed
and 8 neighbours, in three rounds.

.. list-table::
   :header-rows: 1

   * - frozen figure (sign-off)
     - slice
     - top
   * - cells added
     - 0
     - 0
   * - cells removed
     - 2
     - 0
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 17
     - 0

The counter's paths after the ECO, extracted at the slow corner in the
stage (``r16/eco_stage.txt``): ``event_flush`` +157.4 ps,
``flush_carry[0]`` +102.4 ps to ``flush_carry[4]`` +23.4 ps; the slice's
worst setup stays +15.2 ps.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - configuration
     - whole run (``--record``)
     - release run
   * - ``lro_slice_eco``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks (record 20 of 20)
   * - ``lro_top_eco``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks (record 20 of 20)

The release runs ran on the pass's databases in folders of their own
(``signoff run signoff/NAME.toml --release -j 7 --out
build/signoff_release/NAME`` in the clone): the slice's beside the top's
routing, from 2:11 to 2:24, and the top's beside the own checks and the
views, from 3:47 to 4:20. The release bar is met at both levels with ``signoff/pending`` empty, so
release 1.2 is signed off.
Excerpts: ``r16/lro_slice_eco_signoff.txt``, ``r16/lro_top_eco_signoff.txt``,
``r16/lro_slice_eco_release.txt``, ``r16/lro_top_eco_release.txt``.

Sign-off's figures of the ECO configurations (whole runs), with release
1.1's from R14:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (R14)
     - release 1.2 (R16)
   * - slice setup at SS
     - +15.2 ps
     - +15.2 ps
   * - slice hold at FF, shift / func
     - +0.9 / +4.8 ps
     - +0.8 / +4.8 ps (shift: from ``scan_in[9]``)
   * - slice placed cells, cell area
     - 31,451, 5,329.8 um2
     - 31,449, 5,329.6 um2
   * - slice routed wire
     - 218,030 um
     - 218,054 um
   * - slice power
     - 27.937 mW
     - 27.937 mW
   * - slice worst slew at SS, clock slew at TT, port skew at SS
     - 302.5 ps, 49.6 ps, 30.8 ps
     - 302.5 ps, 49.6 ps, 30.8 ps
   * - slice IR (sign-off, inside the slice), VDD
     - 0.507%
     - 0.507%
   * - top setup at SS, hold at SS / TT / FF
     - +98.0 ps; +11.5 / +13.7 / +7.6 ps
     - +98.0 ps; +11.5 / +13.7 / +7.6 ps
   * - top worst slew at SS
     - 317.6 ps (``g_slice[4].u_slice/ring_in[12]``)
     - 317.6 ps (the same pin)
   * - top power
     - 227.26 mW
     - 227.26 mW
   * - top IR (sign-off, bumps to slice pins), VDD / VSS
     - 1.436% / 1.256%
     - 1.436% / 1.256%

The slice's shift-mode hold is 0.1 ps lower than release 1.1's, on the same
port path from ``scan_in[9]``, which the ECO did not touch; it moved with the
extracted parasitics of the rerouted neighbourhood. The mutant checks keep
release 1.1's survivors (slice 28 of 30 and 19 of 20 control mutants; top
29 of 30 and 20 of 20), listed in the specification.

Own checks
==========

``make eco-own-checks`` ran inside the pass on the ECO databases and
sign-off's outputs (``r16/own_checks.txt``):

- scan flush: the ECO slice's 12 chains in 734 shift cycles, and the top's
  104 chains, with the ECO slice in all eight positions, in 970;
- four-state reset at both levels: no sample with X or Z;
- latency on the patched RTL: 17 segments, at most 6 cycles from the slice
  input to the bitmap;
- flat timing, the top's netlist with the ECO slice's netlist and
  parasitics in all eight positions: setup +15.2 ps at SS, hold +11.5 ps at
  SS and +4.8 ps at FF, in func and shift mode, no driver without
  parasitics;
- IR at 1.25 times sign-off's power, per slice position: 1.219% on VDD
  (``g_slice[7]``) and 1.141% on VSS (``g_slice[0]``), against 3%;
- the top's floorplan check (not run in R15): pass;
- measurements: the slice has 31,449 cells (60.48%) and 1,198 hold buffers,
  72 of them on scan hops; the top's own cells are release 1.1's (22,610,
  1,289 hold buffers).

Hand-off views
==============

``make eco-views`` wrote all 25 views into ``build/eco/views/`` inside the
pass (``r16/views_manifest.txt``, with each file's SHA-256 digest). The
slice abstract passed the outline check. Against R15's views, compared by
MD5 digest: the LEFs, netlists, Liberty views, scan descriptions, the top's
SDC files and the bump picture are equal; the SPEF files differ only in
their ``*DATE`` line, and the GDS files by their time stamps, as every
build's do; the slice's two SDC files write the timing derates of two SRAM
views in another order, as R15's already did against release 1.1's
(doc/integration.rst, section "Release 1.2").

Pictures
========

.. figure:: images/r16_lro_slice_routed.png

   The routed ECO slice of R16, without its supply nets (``make eco-images``
   on the closing pass's database).

.. figure:: images/r16_lro_slice_eco_nets.png

   The 16 nets that the ECO routed, over their neighbours (``make
   eco-images``).

Not run
=======

- The ECO's own checks seen to fail (the release 1.1 digests, the stage's
  cell and net checks, the copy and marker checks, the top's DEF comparison,
  the expected outputs) were not repeated: R15 records them
  (``r15_flushes_eco.rst``, section "Own checks seen to fail"), and the
  scripts are those of R15. The patched bench's failure on release 1.1's
  RTL is repeated by every whole run of the ECO slice, as its fault.
- Release 1.1's own sign-off runs (``signoff/lro_slice.toml``,
  ``signoff/lro_top.toml``), its own checks and its views: ``make
  signoff`` does not run them, since release 1.1's databases were shown
  equal to R14's by digest, and R14 signed them off. ``make signoff-1.1``
  runs them.
- The slice's shift-mode port hold from ``scan_in[9]`` (+0.8 ps at FF) was
  not widened; it is a port budget of release 1.1.
