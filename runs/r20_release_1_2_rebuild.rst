===================================================
R20 Release 1.2 rebuilt beside the derivative (cut short)
===================================================

The derivative's work changed files that release 1.2's build also reads: the
stitch stage and the scan constraints take their chain counts from the
netlist, the slice floorplan can keep a given outline, the top's bump map
counts its bumps over the core, and the FLUSHES ECO's router script sets its
thread count on the design. R20 rebuilt release 1.2 from a clean clone of
commit a3f9517 with an empty build folder, by ``make deps`` and then
``make -j2 signoff model THREADS=8`` (without ``--record``), as R16 did. It ran
beside the derivative's top runs of R19 and R21 at six to seven threads.

The machine was replaced while R20 was in the top's routed ECO, and its log
and build folder were lost with it. The lines below were read from the log
while it ran. Nothing else of the run was kept.

.. list-table::
   :header-rows: 1

   * - part
     - R20
     - R16
   * - release 1.1's slice detailed route
     - 71 min
     - 69 min
   * - the ECO stage's digest check of release 1.1's slice databases
       (``eco/release_1_1.md5``)
     - all equal
     - all equal
   * - ``signoff run signoff/lro_slice_eco.toml`` (whole)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - release 1.1's top, through its detailed route
     - done, at the routed ECO after 2 h 57 min
     - done

What was not reached: the digest check of release 1.1's top databases, the
top's ECO and its sign-off, the own checks, the views and the models. The
slice ECO's databases were not compared with R16's.

Between a3f9517 and the commit of the derivative's clean pass (R22), the
files that release 1.2's build reads changed in three places.
``eco/flushes/route_loop.py`` and ``route_nets.py`` lost the names that R19's
trial had added, and their defaults are the names they had before.
``flow/lib/route_eco.tcl`` lost R19's held-wire branch, and against R16's
commit 8ba9297 it differs only by a second condition for routing the top
again, ``ROUTE_ECO_REROUTE``, which only the derivative's rule sets. This is a reading of the difference, not a rebuild. CI compares the synthesized
netlists of release 1.1 and of release 1.2's patched slice with their digests
on every landing. A full rebuild of release 1.2 from the current head is open.
