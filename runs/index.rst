====
Runs
====

Each row is one run that decided something. Slack is at the slow corner in ps, hold
at the corner given; a dash is a figure that the run did not reach.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS slice / top
     - TNS slice / top
     - hold
     - overflow
     - DRC
     - cell area slice / top (um2)
     - record
   * - R01
     - before 05ab0f7
     - synthesis at 16, 24 and 32 windows
     - -
     - -
     - -
     - -
     - -
     - -
     - r01_window_count.rst
   * - R02
     - before 05ab0f7
     - placement, 32 windows
     - +13.4 / -206.1
     - 0 / -2,011.5
     - -13.8 slow, ideal clocks (slice)
     - -
     - -
     - 7,233 / 3,678
     - r02_first_placements.rst
   * - R03
     - 4f3d998
     - placement, 16 windows
     - +110.4 / +374.6
     - 0 / 0
     - -7.2 / -0.4 slow, ideal clocks
     - below 0.10
     - -
     - 5,123 / 3,558
     - r03_trial_placement.rst
   * - R04
     - 9e455da
     - slice clock tree and repair
     - +92.9 / -
     - 0 / -
     - +5.0 after 1,249 hold buffers
     - -
     - -
     - 5,586 / -
     - r04_slice_clock_trial.rst
   * - R06
     - 7bf6aa1
     - top clock tree, no repair
     - not run / +156.9
     - not run / 0
     - -55.2 slow, -42.2 fast (top)
     - -
     - -
     - -
     - r06_top_clock_trial.rst
   * - R07
     - bbe839c
     - top repair after its tree
     - not run / +156.7
     - not run / 0
     - 0.0 (top)
     - -
     - -
     - not run / 3,894
     - r07_top_repair_trial.rst
   * - R08
     - 25592fb, 5dc4ada, 64e754d
     - slice to GDS and whole sign-off; top to its first detailed-route round
     - +65.4 / +184.4 (global route)
     - 0 / 0
     - slice -46.3 in ``shift`` at SS (12 scan inputs), top +5.0 at global route
     - none at either level
     - slice clean (routing, drc, lvs)
     - 5,682 / 4,198
     - r08_first_full_pass.rst
   * - R09
     - 8e7bf49, b31cac8
     - slice fill stage again and whole sign-off; top detailed route stopped at 45 markers after 3 h 50 min
     - +65.4 / -
     - 0 / -
     - slice -46.3 in ``shift`` at SS (12 scan inputs), unchanged
     - none at either level
     - slice clean (routing, drc, lvs); top 45 router markers, not written out
     - 5,682 / -
     - r09_port_names_and_top_route.rst
   * - R10
     - e9f3149, 838d803, 6751da2
     - both levels from synthesis to GDS and whole sign-off, the top twice;
       slice signed off
     - +4.1 / +188.1
     - 0 / 0
     - slice +0.4 at FF; top -5.8 at FF, -9.3 at SS
     - none at either level
     - both levels clean (routing, drc, lvs)
     - 5,708 / 4,638
     - r10_register_keeping_synthesis.rst
   * - R11, first pass
     - 72ac31b
     - top from its floorplan on the routed slice's views, routed ECO and
       whole sign-off; slice release run
     - +4.1 / +94.5
     - 0 / 0
     - slice +0.4 at FF; top +1.8 at SS
     - none
     - top clean (routing, drc, lvs)
     - 5,708 / 4,686
     - r11_closure.rst
   * - R11, second pass
     - b3d4fe7, 1a84119, 7c20787
     - top from its global route with 30% repair margin, routed ECO, one
       driver swap and whole sign-off; top SIGNOFF PASS
     - +4.1 / +95.5
     - 0 / 0
     - slice +0.4 at FF; top +6.7 at FF
     - none
     - top clean (routing, drc, lvs)
     - 5,708 / 4,738
     - r11_closure.rst
   * - R12
     - 22faf1f
     - top's ``ring_clk`` pins on taps; closing pass from a clean checkout
       (both levels from synthesis, whole sign-off with ``--record``, own
       checks, views, models); release runs; SIGNOFF PASS at both levels
     - +4.1 / +82.1
     - 0 / 0
     - slice +0.4 at FF; top +7.2 at FF; flat +1.1 at FF
     - none
     - both clean (routing, drc, lvs)
     - 5,708 / 4,748
     - r12_release.rst
   * - R13
     - 278005f
     - scan chains stitched along the clock tree at both levels; both levels
       to GDS stage by stage and whole sign-off without ``--record``; every
       check passes but ``record`` (release 1.0's figures) and the top's
       ``levels``
     - +15.2 / +98.0
     - 0 / 0
     - slice +0.9 at FF; top +7.6 at FF; flat +4.8 at FF
     - none
     - both clean (routing, drc, lvs)
     - 5,330 / 4,332
     - r13_scan_order.rst
   * - R14
     - 8712c58
     - release 1.1 closing pass: ``make -j2 signoff model THREADS=8
       SIGNOFF_FLAGS=--record`` on a clean checkout, ended with exit 0 by
       itself, views included; R13's databases byte for byte; SIGNOFF PASS at
       both levels in the whole and the release runs
     - +15.2 / +98.0
     - 0 / 0
     - slice +0.9 at FF; top +7.6 at FF; flat +4.8 at FF
     - none
     - both clean (routing, drc, lvs)
     - 5,330 / 4,332
     - r14_release.rst
   * - R15
     - fe1f93b
     - release 1.2 development: the FLUSHES ECO on R14's routed slice (no
       cell moved, none added, two removed, 17 nets rerouted, 16 routed again), the top's
       layout kept; own checks and views; SIGNOFF PASS for both ECO
       configurations in the whole (``--record``) and the release runs
     - +15.2 / +98.0
     - 0 / 0
     - slice +0.8 at FF; top +7.6 at FF; flat +4.8 at FF
     - none
     - both clean (routing, drc, lvs)
     - 5,330 / 4,332
     - r15_flushes_eco.rst
   * - R16
     - 8ba9297
     - release 1.2 closing pass: ``make -j2 signoff model THREADS=8
       SIGNOFF_FLAGS=--record`` on a clean checkout, 3 h 52 min, ended with
       exit 0 by itself; release 1.1 rebuilt with R14's digests, the ECO with
       R15's; SIGNOFF PASS for both ECO configurations in the whole and the
       release runs; own checks, views and models pass
     - +15.2 / +98.0
     - 0 / 0
     - slice +0.8 at FF; top +7.6 at FF; flat +4.8 at FF
     - none
     - both clean (routing, drc, lvs)
     - 5,330 / 4,332
     - r16_release.rst
   * - R17
     - f08c292
     - 32-window derivative: synthesis of both levels, slice placement and
       global route before the tree; outline fixed at 187.488 x 98.280 um
     - +86.7 / -
     - 0 / -
     - -13.6 slow, ideal clocks (slice)
     - none
     - -
     - 6,925 / -
     - r17_w32_trial.rst
   * - R18
     - f49b204
     - 32-window derivative's first full pass, development build: both
       levels to GDS, whole sign-off of both, own checks; misses on the
       pending list
     - +18.4 / +63.8
     - 0 / 0
     - slice +4.8 at FF; top +8.3 at FF (flow)
     - none
     - slice clean; top 0 markers after the routed ECO
     - 7,493 / 4,653
     - r18_w32_first_pass.rst
   * - R19
     - c8b4eb0
     - derivative top's routed ECO routing only the touched nets with the
       rest held, on R18's routed top: no time saved, flow kept as R18's;
       the ring ports' hold read with both corners loaded against FF alone
     - top +61.6 before the ECO
     - -
     - top -7.5 at FF alone, -32.2 with both corners loaded
     - -
     - round 1 left 76 markers on held nets; stopped in round 2
     - -
     - r19_w32_route_eco_trial.rst
   * - R20
     - a3f9517
     - release 1.2 rebuilt from a clean clone; cut short at the top's routed
       ECO when the machine was replaced; slice digests equal to R14's,
       SIGNOFF PASS lro_slice_eco
     - -
     - -
     - -
     - -
     - -
     - -
     - r20_release_1_2_rebuild.rst
   * - R21
     - 0cb405d
     - derivative top again on R18's routed slice, hold of the routed ECO
       judged at FF alone; cut short at the GDS merge when the machine was
       replaced
     - - / +55.8 before the ECO
     - -
     - top -28.5 before the ECO (both corners); 25 endpoints at FF alone
     - -
     - 0 markers after the ECO's route
     - -
     - r21_w32_top_one_corner_hold.rst
   * - R22
     - 0cb405d
     - derivative from a clean checkout on a new machine: both levels to GDS
       in 2 h 34 min, slice whole sign-off (26 passed, clocks and record
       open); the top's sign-off failed hold at SS, since the ECO had judged
       hold at FF alone, and was stopped
     - +18.4 / +70.0
     - 0 / 0
     - slice +4.8 at FF; top -23.7 at SS (sign-off)
     - none
     - slice clean; top 0 markers after the routed ECO
     - 7,493 / -
     - r22_w32_clean_pass.rst
   * - R23
     - 5597595
     - derivative top's routed ECO again from R22's first route, hold judged
       with both corners, output ports' drivers swapped; top whole sign-off
       28 passed with clocks, levels and record open; own checks; views
     - +18.4 / +70.3
     - 0 / 0
     - top +8.0 (sign-off, worst corner)
     - none
     - 0 markers after the routed ECO; sign-off DRC passes
     - 7,493 / 4,689
     - r22_w32_clean_pass.rst
   * - R24
     - c50a668, a18c954; fd8c0c2, f3eb93f, 534432d
     - release 1.2 with the column grant from a clean checkout: release 1.1's
       slice equal to R14's but for its global-route database, the slice ECO
       as in R16 and SIGNOFF PASS ``lro_slice_eco`` (whole and release runs);
       top laid out again from the patched RTL, SIGNOFF FAIL ``lro_top_eco``
       after its first routed ECO on two slews (a clock sink at 63.6 ps at TT,
       a slice ring input at 323.7 ps at SS); its second run mended the ring
       input and failed clock slew again (94.1 ps at TT); the third, with
       far flops parted from their leaves, was lost with the machine (R25)
     - +15.2 / +119.5 (first routed ECO, sign-off)
     - 0 / 0
     - slice +0.8; top +4.1 (first routed ECO, sign-off, FF)
     - none
     - 0 markers in sign-off's routing and DRC checks, both levels
     - 5,330 / 5,063 (first routed ECO)
     - r24_release_1_2_column_grant.rst
   * - R25
     - 55c9200, 73f519f
     - release 1.2 with the column grant from a clean clone on a new
       machine: release 1.1's slice equal to R14's by every digest, the
       slice ECO as in R16, the top laid out again with the routed ECO's
       late fixes (each far flop beside a copy of its clock leaf); SIGNOFF
       PASS ``lro_slice_eco`` and ``lro_top_eco``, whole and release runs;
       own checks pass; 25 views
     - +15.2 / +122.4
     - 0 / 0
     - slice +0.8 (shift, FF); top +6.2 at FF (sign-off); flat +4.8 at FF
     - none
     - 0 markers after the routed ECO; sign-off DRC passes, both levels
     - 5,330 / 5,064
     - r25_release_1_2_closing.rst
   * - R26
     - 55c9200, 75a7cd4
     - derivative laid out again from an empty build folder, the top from
       the patched RTL with the routed ECO's late fixes: slice SIGNOFF OPEN
       (clocks, as in R22); top SIGNOFF FAIL on one hold endpoint at FF
       (-2.9 ps, a split clock leaf's flop), clock slew now passing; own
       checks pass but flat timing, which fails the same hold at FF by 3.1
       ps; 25 views
     - +18.4 / +59.4
     - 0 / 0
     - slice +4.8 at FF; top -2.9 at FF (sign-off)
     - none
     - 0 markers after the routed ECO; sign-off DRC passes, both levels
     - 7,493 / 5,391
     - r26_w32_column_grant.rst

The bench runs of the same commit (``signoff run ... --only lock,design,bench,coverage``)
passed at both levels, with ``bench_accept_pct`` 100 and line and branch coverage
above 90%.

R05 (``r05_own_checks.rst``) records the project's own checks failing once on bad
inputs.

``runs/signoff.csv`` holds the main figures of both levels of R14's closing pass
(release 1.1); of the ECO slice from R15's whole run, which R16's and R25's
wrote again with the same values; of release 1.2's top from R25's whole run,
the closing pass of release 1.2 with the column grant; and of both levels
of the derivative from R26's whole runs, neither of which is a pass. It is
written by ``signoff run
signoff/NAME.toml --record``, not by hand. Release 1.0's figures (R12) are in the same file at commit 3a61886.
