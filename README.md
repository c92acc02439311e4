# Chipata-LRO

Chipata-LRO is the multi-flow large receive offload engine of the storage DPU. It
takes one 128-bit TCP segment descriptor per cycle from the packet parser, merges the
segments of each NVMe/TCP connection into aggregates even when they arrive out of
order, and sends the aggregates to the host DMA queues as 16-byte gather elements,
two per 256-bit beat. It is implemented in ASAP7 at 800 MHz on two levels, `lro_top`
and eight copies of the hardened `lro_slice`, each slice with its own flow cache,
window-state macro and slot banks.

![Routed top of run R25, release 1.2: eight slices in two rows along the spine, supply nets left out](runs/images/r25_lro_top_routed.png)

The picture is the routed top of run R25, the closing pass of release 1.2,
without its supply nets: eight slices in two rows of four, with the dispatch
spine and the merge chain between them. Its floorplan scripts, outline and
bump map are release 1.1's. Release 1.1's routed top and slice, of its
closing pass R14, are in `runs/images/r14_lro_top_routed.png` and
`runs/images/r14_lro_slice_routed.png`.

## Release 1.2

Release 1.2 changes one counter and the top's column grant. FLUSHES (slice
registers 0x14 and 0x15) counts only the flushes that queue a builder job, so
that it equals the number of flush jobs a slice sends; release 1.1 also
counted flushes of an empty bitmap. The column grant of the merge chain hands
a column to the waiting slice at the first aggregate end of its owner after
the waiting slice is owed, and parks the beat of the grant then in flight
beside the column buffer (design review R42). `dma_*` therefore carries a
beat in every cycle while two or more columns hold beats, and two backlogged
slices of a column differ by at most one maximum aggregate plus four beats.
Release 1.1 stays buildable as it was released: `rtl/`, `tb/` and
`tests/cases/` are release 1.1's, and `make signoff-1.1` still builds and
signs it off.

The counter change is an ECO on the routed slice of release 1.1. The column
grant is top logic, so release 1.2's top is laid out again from the patched
RTL on the ECO slice's views (`make eco-top`). `eco/flushes/` holds the
counter change as patches (RTL, bench and model, and the expected outputs
that `make eco-cases` generates) and the slice ECO's scripts, and
`eco/column_grant/` holds the column grant's RTL and bench patches. `make
eco-src` applies them to a copy in `build/eco/src`. The slice ECO checks that
release 1.1's slice databases are R14's (`eco/release_1_1.md5`), moves the
counter's loads onto terms that S6 already forms for the builder queue,
removes the two gates that lose their loads, and routes the touched nets with
every other wire held. Each level has its own sign-off configuration,
`signoff/lro_slice_eco.toml` and `signoff/lro_top_eco.toml`, with the same
locked limits and a `[frozen]` table: the slice's starts from release 1.1's
final database with the ECO's goals, and the top's from release 1.1's
synthesized netlist, whose ports it keeps. `eco/flushes/top.tcl`, which
merged release 1.1's own top layout with the ECO slice, is no longer part of
the build or of CI. It runs at commit 056eafe, the last at which release
1.2's top was release 1.1's layout.

### Status of release 1.2 with the column grant

Release 1.2 with both changes is signed off at both levels. Its closing
pass is R25 (`runs/r25_release_1_2_closing.rst`): `make deps`, then `make
-j2 signoff model THREADS=8 SIGNOFF_FLAGS=--record` on a clean clone of
commit 55c9200 with an empty build folder, then, after commit 73f519f mended
the top's measurement, `make eco-own-checks`, `make eco-views eco-images`
and the release runs of both levels. Figures here are R25's, at commit
55c9200 for the layout and sign-off and 73f519f for the own checks and
views. R24 (`runs/r24_release_1_2_column_grant.rst`) laid the top out from
the patched RTL first and failed sign-off on clock and signal slew; the
routed ECO's late fixes (commits fd8c0c2, f3eb93f, 534432d and 5d1a6ca)
mend both, and R25 is the first pass with all of them.

| item | R25 |
|---|---|
| release 1.1's slice, synthesis to GDS | every database equal to R14's digests (`eco/release_1_1.md5`, all ten), the global-route database too, run alone; detailed route 13,622 to 0 markers in 47.5 min |
| slice ECO | as in R16 and R24: 10 loads moved, 2 gates removed, 8 nets to route; routing rounds of 8, 14 and 16 nets, no marker on a routed net after the third |
| slice sign-off (`lro_slice_eco`) | whole run: SIGNOFF PASS, 30 checks with `lock`; release run: SIGNOFF PASS, 31 checks, `record` 20 of 20. Setup +15.2 ps at SS, hold +0.8 ps at FF (shift, `scan_in[9]`; func +4.8), as in R16 |
| top layout | from the patched RTL: 19,676 cells at synthesis; 19.6% utilization at the floorplan, 22.8% placed, 25.1% at global route, 25.3% routed; first detailed route 10,451 then 1,262 markers; the routed ECO added 39 hold and 79 slew buffers, resized one clock leaf, split three BUFx24 leaves so that each far flop sits beside a copy of its driver, and routed every net again to 0 markers |
| top sign-off (`lro_top_eco`) | whole run: SIGNOFF PASS, 31 checks (`runs/r25/lro_top_eco_signoff.txt`); release run: SIGNOFF PASS, 32 checks, `record` 20 of 20 (`runs/r25/lro_top_eco_release.txt`). Clock slew at most 58.73 ps at TT (0 of 7,563 pins over 60), signal slew at most 276.6 ps at SS, setup +122.4 ps at SS, hold +6.2 ps at FF, +16.7 at TT, +31.1 at SS, IR drop 1.436% VDD and 1.257% VSS against 1.8%, power 227.31 mW, no DRC marker |
| own checks on the ECO databases (`make eco-own-checks`) | all pass (`runs/r25/own_checks.txt`): scan flush through 12 slice and 104 top chains, four-state reset at both levels, flat timing of the top with eight slice netlists (setup +15.2 ps at SS, hold +4.8 ps at FF and +26.3 at SS), IR at 1.25 times the workload's power at every slice position (worst 1.220% VDD at slice 7, 1.143% VSS at slice 0), the top's floorplan check, latency 6 cycles |
| hand-off views | all 25 written by `make eco-views` (`runs/r25/views_manifest.txt`). Against R16's, by digest: the slice's netlist, timing models, abstract and scan description and the top's abstract and bump picture are the same files; the top's netlist, parasitics, constraints, timing models, scan description and GDS are new; the slice's GDS, parasitics and constraints differ (doc/integration.rst, section "Release 1.2") |
| models | pass: window protocol 3,226,572 states, pipeline safety 3,420,126, pipeline liveness 76,334 |
| closing pass | 3 h 8 min from the clean clone to the stop in the top's measurement, both whole sign-offs passed; after commit 73f519f the own checks again (16 min), the views and pictures (5 min); the release runs beside them. With the derivative's build beside it at a low priority throughout |

The table below is R16's, the first release 1.2, whose top was release
1.1's layout with the ECO slice merged in. Its slice rows stand for R25's
slice too, whose ECO repeated the same routing rounds and sign-off figures;
its top rows belong to that merged layout, which R25's replaces.

| figure | release 1.2 target | measured (R16, commit 8ba9297) |
|---|---|---|
| slice start cells moved | 0 | 0 |
| slice cells added | at most 50, each named | 0 logic cells; two DECAPx2 fillers (`FILLER_125_1707`, `FILLER_130_1707`) in the sites of the two removed gates, which sign-off does not count |
| slice cells removed | each listed with its reason | 2: `_42331_` (NAND2) and `_42336_` (OR3), the old counter terms, left without loads |
| slice nets rerouted | at most 300 | 17 (sign-off's `frozen` figure): 15 nets with new wiring and the 2 nets of the removed gates; the ECO routed the 8 nets whose pins changed and 8 neighbours again, and one neighbour came out as before |
| top's own cells added, moved or removed; top nets rerouted | 0 | 0, 0, 0; 0 |
| slice setup at SS, flat setup at SS | met, reported | +15.2 / +15.2 ps |
| hold at FF, slice / top / flat | met, reported | +0.8 (shift, `scan_in[9]`; func +4.8) / +7.6 / +4.8 ps |
| sign-off | SIGNOFF PASS, whole and release runs | whole runs: `lro_slice_eco` PASS (30 checks), `lro_top_eco` PASS (31 checks); release runs: `lro_slice_eco` PASS (31 checks), `lro_top_eco` PASS (32 checks), record 20 of 20 at both |
| own checks on the ECO databases | pass | scan flush (12 and 104 chains), four-state reset, latency (6 cycles), flat timing, IR per slice position, the top's floorplan check and the measurements: all pass |
| closing pass | one `make signoff` from a clean checkout, exit 0, well inside a session | 3 h 52 min, exit 0 (R14, release 1.1 alone: 3 h 53 min) |

Every other row of release 1.1's target table below stays met with the
same figure, except those in the next table.

### Release 1.1 against release 1.2

| figure | release 1.1 (R14) | release 1.2 (R25; its slice's figures are R16's too) |
|---|---|---|
| FLUSHES counts | flushes of reasons 1 to 7, empty bitmaps too | flushes that queue a builder job |
| slice cells, routed; cell area | 31,451; 5,329.8 um2 | 31,449; 5,329.6 um2 |
| slice routed wire (sign-off) | 218,030 um | 218,054 um |
| slice hold at FF, shift / func | +0.9 / +4.8 ps | +0.8 / +4.8 ps |
| slice setup at SS, flat setup at SS | +15.2 / +15.2 ps | +15.2 / +15.2 ps |
| top cells at synthesis; top cell area; top routed wire (sign-off) | 16,862; 4,332.3 um2; 424,855 um | 19,676; 5,063.9 um2; 446,696 um (the top laid out again with the column grant) |
| top setup at SS; hold at SS / TT / FF | +98.0; +11.5 / +13.7 / +7.6 ps | +122.4; +31.1 / +16.7 / +6.2 ps |
| top clock slew at TT; signal slew at SS | 51.3; 317.6 ps | 58.7; 276.6 ps |
| flat hold at SS / FF | +11.5 / +4.8 ps | +26.3 / +4.8 ps |
| power, slice / top | 27.937 / 227.26 mW | 27.937 / 227.31 mW |
| own IR at 1.25 x peak | 1.219% VDD, 1.141% VSS | 1.220% VDD, 1.143% VSS |
| counter paths at SS (`flush_carry[4]`, `event_flush`) | +136.9 / +367.3 ps | +23.4 / +157.4 ps |
| slice timing model, `agg_data[62]` clock to output at SS | release 1.1's | up to 10.4 ps slower (its net was routed again) |
| slice synthesis of the RTL (sign-off's `equiv` reference) | 28,953 cells | 29,390 cells |
| hand-off views that change | - | slice GDS, netlist, SPEF and Liberty; top GDS and Liberty (doc/integration.rst, section "Release 1.2") |

### Open in release 1.2

- Release 1.1's slice global-route stage (`flow/lib/grt.tcl`) gave another
  database in R24, where it ran beside another build, than alone on the same
  input. The detailed route and every later database came out equal to R14's
  all the same, but the digest check of `eco/release_1_1.md5` can stop a pass
  that shares the machine. In R25 the stage ran alone and gave R14's digest.
  The cause inside the stage is not known.
- One of the rerouted neighbours drives the output buffer of `agg_data[62]`,
  whose clock-to-output arc in the slice's timing model is up to 10.4 ps
  slower at SS than in release 1.1. The slice's port budget and the top's
  timing are met with it.
- The router does not see corner spacing against the held special wiring,
  so the ECO's routing relies on its own check and a reroute of each held
  neighbour in a marker (design review R40).
- Carried over from release 1.1 (its "Open" list below): the slice's
  shift-mode port hold (now +0.8 ps), one `ring_clk` crossing into the gated
  shadow tree, and the window count of 16. Release 1.1's top slew of 317.6 ps
  against 320 ps is gone with its layout: R25's top reads 276.6 ps at most.

### Building release 1.1 alone

Release 1.1 is still built by the flow on `main`. On a clean checkout with
an empty build folder, `make deps`, then `make -j2 signoff-1.1 model
THREADS=8 SIGNOFF_FLAGS=--record` builds both levels from synthesis, runs
release 1.1's whole sign-off (`signoff/lro_slice.toml`,
`signoff/lro_top.toml`), its own checks and its views into `build/views/`.
R16 showed that the flow on `main` rebuilds release 1.1's databases byte for
byte (`eco/release_1_1.md5`).

## Release 2.0 in development: the 32-window derivative

Release 2.0 is release 1.2's function at the window count that the plan
chose, 32 windows a slice: four slot banks, 56 SRAMs in all, and up to 28
open windows a slice instead of 12. It is built on two levels of its own,
`lro_slice_w32` (module and cell `lro_slice_w32`, so that no view shares a
name with release 1.2's `lro_slice`) and `lro_top_w32` (module `lro_top`),
with the sign-off configurations `signoff/lro_slice_w32.toml` and
`signoff/lro_top_w32.toml` and their locked limits. Release 1.2 above stays
the shipping release, and `make signoff` is its build.

The derivative's sources are a copy that make writes to `build/w32/src`: the
frozen RTL with release 1.2's patches (`eco/flushes/rtl.patch`,
`eco/column_grant/rtl.patch`) and `w32/rtl.patch` (32 windows, 13 slice scan
chains, the slice module's name) applied in that order.
Its bench is release 1.2's with `w32/bench.patch`, which reads the cases in
`tests/cases/w32/`, generated by `make w32-cases` from the copy's model, and
adds a twelfth run (`windows`) for the window IDs. It plays the column
grant's `handover` case after `stream` in one run, since sign-off takes at
most 12 runs. CI checks those cases
against the model, runs bench, coverage and mutants of both derivative
configurations and the latency check (`make test-w32`), and compares the
synthesized netlists of release 1.1 and of release 1.2's patched slice with
their recorded digests (`make synth-digests`).

Status after R26 (`runs/r26_w32_column_grant.rst`), which laid both levels
out again from an empty build folder at commit 55c9200, the top from the
patched RTL with the column grant; R22 and R23 (`runs/r22_w32_clean_pass.rst`)
were the pass before it, and the trial and first pass are R17 to R21. Figures
of rows marked R26 are R26's; documents at the commit that adds them here:

![Routed derivative top of run R26, with the column grant: eight lro_slice_w32 in two rows along the spine, signal wires only](runs/images/r26_lro_top_w32_routed.png)

The picture is the derivative's routed top of R26 with its signal wires only.
The routed slice, whose figures R18, R22 and R26 share, is in
`runs/images/r18_lro_slice_w32_routed.png`.

| item | status |
|---|---|
| trial synthesis (R17) | slice 39,379 cells (11,110 flops), top 16,862; planned sizes corrected to 39,400 and 16,900 in the specification |
| placed timing of the slice at SS, ideal clocks (R17) | +86.7 ps, so no stage was added and the latency stays 6 cycles |
| trial global route (R17) | no overflow; the builder channels the least loaded, so the channels stay 30 and 12 um |
| RTL freeze and outlines | declared (section "RTL freeze") |
| function checks (`make test-w32`) | both configurations pass bench (12 runs), coverage and mutants (slice 28 of 30 and 19 of 20, top 26 of 30 and 18 of 20); latency 6 cycles |
| slice through views (R22, equal to R18) | 42,826 cells, 60.66% utilization, setup +18.4 ps at SS, hold +4.8 ps at FF in sign-off, no DRC marker |
| slice whole sign-off (R22, R26) | SIGNOFF OPEN, 26 checks pass; `clocks` is open on one clock pin at 62.6 ps against 60 ps at TT, in `signoff/pending`. R26's run wrote the slice's rows of `runs/signoff.csv` |
| top through GDS (R26) | from the patched RTL with the column grant: 19,676 cells at synthesis, 21.0% utilization routed; the routed ECO added 113 hold and 33 slew buffers, split seven BUFx24 clock leaves so that each far sink sits beside a copy of its driver, and routed the whole top again to 0 markers |
| top whole sign-off (R26) | SIGNOFF FAIL, 27 checks pass, DRC, LVS, IR (1.537% VDD, 1.570% VSS), power (304.33 mW), equiv, rtl and electrical among them (`runs/r26/lro_top_w32_signoff.txt`). Clock slew now passes, 41.1 ps at most at TT against R23's 97.8 ps, so `clocks` failed only on its stale row in `signoff/pending`, which is taken out. `slack` failed on hold at FF, -2.9 ps at one scan hop from `slice_seg_valid[5]`, whose clock leaf the routed ECO split after judging hold; the row is in `signoff/pending`. `levels` is open, since the slice's run is no pass. Setup +59.4 ps at SS |
| own checks (R26) | scan flush through 13 slice and 112 top chains, four-state reset at both levels, latency 6 cycles, the top's floorplan check, the merged GDS's names and IR at 1.25 times the workload's power at every slice position (worst 1.358% VDD at slice 5, 1.388% VSS at slice 2) pass (`runs/r26/own_checks.txt`). Flat timing of the top with all eight slice netlists fails hold at FF by 3.1 ps in both modes, at the endpoint of the sign-off miss (setup +18.4 ps at SS) |
| merged top GDS | holds `lro_slice_w32` eight times and no `lro_slice` (`make w32-gds-names`, R18, R23 and R26) |
| hand-off views | all 25 written by `make w32-views` from R26's slice and top (`runs/r26/views_manifest.txt`). Against R23's, by digest: the slice's netlist, timing models, abstract and scan description and the top's abstract and bump picture are the same files; the top's other views are new; the slice's GDS, parasitics and constraints differ, as release 1.2's did between builds |
| pass from a clean checkout (R22 and R23) | the slice to its views in 84 min and the top to its GDS in 65 min at twelve to fourteen threads, the top's sign-off in 33 min and the own checks in 24 min, with the slice's sign-off and the views beside them: about 3 h 26 min, over two hours inside a session's six. R18 had projected 4 h 50 min |
| release 1.2 rebuilt | R25, with the column grant patch, signed off at both levels (section "Release 1.2"); R20 was cut short when the machine was replaced, and R24's top failed sign-off |
| CI | a miss against about 20 minutes: the dry run of `.ci/run` on a clean clone of c9f0a9a, with an empty HOME and nothing else running, passed in 1,717 s (28.6 min). Its longest chain is the derivative slice's synthesis (about 9 min), floorplan (5 min), power grid (2 min), placement (8.5 min) and early run (1.7 min), about 27 min from the start, beside the two tops' mutant runs (the derivative top's took 18.5 min). Before the derivative's early runs and floorplan check were added, the dry run of 02e7207 passed in 1,143 s. CI runs the mutants of `lro_slice_eco`, `lro_top_eco`, `lro_slice_w32` and `lro_top_w32`; release 1.1's `lro_slice` and `lro_top` run bench and coverage only (`make bench-slice-mutants` and `make bench-top-mutants` run their mutants) |

`make signoff-w32` runs the derivative's whole pass in one command: both
levels to GDS, their sign-off runs, the own checks and the views. R22 and
R23 ran the same steps from a script, before the target existed.

### Open in release 2.0

- The derivative's top is not signed off. R26 laid it out again with the
  column grant and the routed ECO's late fixes: clock slew now passes, and
  the top's sign-off fails on one hold endpoint at FF (-2.9 ps, a scan hop
  from `slice_seg_valid[5]`). The routed ECO plans its hold buffers before
  it splits clock leaves, and the split gave that flop an earlier clock.
  The mend is to judge hold after the splits, or to hold split sinks' hops
  to a larger margin; neither is written or run yet. `signoff/pending`
  lists the miss.

- CI takes 28.6 minutes (1,717 s on a quiet machine; CI of the landing at
  29796d1 took 1,965 s), not about 20, since
  the derivative slice's synthesis and placement, which its early run and
  floorplan check need, take 27 minutes on five threads beside the mutant
  runs. CI runs them all the same.
- Clock slew at TT: one of the slice's clock pins reads 62.6 ps against 60
  ps (R18, R22 and R26). The top's `levels` waits for the slice's run to
  pass. Both are in `signoff/pending`. The top's clock slew passes since R26
  (41.1 ps at most).
- The top's routed ECO routes every net again (30 min at fourteen threads in
  R23, 27 min in R26). The pass from a clean checkout fits a session with over two hours to
  spare, so this is not cut further yet.
- The derivative's outline is not yet among the locked limits, and its
  closure to SIGNOFF PASS follows that.

## Release 1.1

Release 1.1 is the layout of run R14, built from commit 8712c58 by one
`make -j2 signoff model THREADS=8 SIGNOFF_FLAGS=--record` on a clean checkout
with an empty build folder (`runs/r14_release.rst`). Its `signoff` target ran
to its end with no error and no step finished by hand: both levels to GDS,
their whole sign-off runs, the project's own checks and all 25 hand-off
views. The command's exit status was 2 all the same, because its `model`
target stopped at once on a machine without `rumur`; after `make deps`
installed it, `make model` passed on the same clone.
Both levels end in SIGNOFF PASS in that pass and in a release run
(`--release`), the project's own checks and the models pass, and
`signoff/pending` is empty, so the design is signed off. The pass wrote
`runs/signoff.csv`. Commits after 8712c58 change no layout and no step of
release 1.1's flow: they add the run records, the documents, the Makefile's
`deps` target and release 1.2's ECO, and R16 rebuilt R14's databases byte
for byte.

Release 1.1 keeps the function, the outline and the specification of release
1.0. Each level's scan chains are stitched after its clock tree, in a
depth-first walk of the tree, so that flops on one clock leaf stay together;
hold repair keeps 7 ps in hand at the slice, set from the measured change
between the repair's wire estimate and the routed wires; setup repair at
global route keeps 10 ps in hand; the top's clock stage upsizes slow leaf
drivers; the slice abstract lies inside its outline; and the hand-off views
add a scan chain description of each level. The cause and the development
build are in `runs/r13_scan_order.rst` (R13); R14 rebuilt R13's databases
byte for byte.

| target | specification | measured (R14) |
|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.25 ns with 5% OCV and 40 ps uncertainty | slice +15.2 ps; top +98.0 ps; flat, top with all slice netlists, +15.2 ps |
| hold, 10 ps uncertainty | no violation | slice +0.9 ps at FF (shift mode, from `scan_in[9]`), +4.8 ps at FF in func mode; top +7.6 ps at FF, +13.7 ps at TT, +11.5 ps at SS; flat +4.8 ps at FF, +11.5 ps at SS |
| port skew at SS | at most 62.5 ps (`clk`) | slice 30.8 ps; top 27.8 ps |
| clock slew at TT | at most 60 ps | slice 49.6 ps; top 51.3 ps |
| slew | at most 320 ps | slice 302.5 ps; top 317.6 ps at SS |
| ring clock | 5.0 ns | met at both levels and flat |
| input acceptance in the workload run | at least 95% of offered cycles | 100.00% |
| latency from slice input to bitmap | at most 7 cycles | 6 cycles for each of 17 segments (`make latency`) |
| slice utilization | 56% of the scan-inserted netlist | 55.92% at the floorplan (outline 142.128 x 94.770 um); 60.48% routed, with the tree and 1,198 hold buffers |
| SLVT share of cells | at most 32% | slice 14.4% at synthesis, 9.68% routed; top 18.9% at synthesis, 14.15% routed |
| channels between slices | at most 10 um | 4.32 um |
| cells | about 24,000 a slice, 15,000 at the top | 28,953 a slice and 16,862 at the top at synthesis; 31,451 a slice and 22,610 at the top routed |
| SRAMs | 56 at 32 windows | 40 at 16 windows (R01) |
| scan | chains of one domain, at most 1,000 flops | slice 11 chains of 669 or 670 flops and one of 345; top 104 chains in all with the slices'; ordered along the clock tree; flush passes on both routed netlists |
| static IR drop at 1.25 x peak | at most 3% per rail | 1.219% (VDD, `g_slice[7]`) and 1.141% (VSS, `g_slice[0]`) at the worst slice position, slice and top grids together (an estimate, own check); sign-off 1.436% and 1.256% from the bumps to the slice pins against its 1.8% share, 0.507% inside the slice against 0.6% |
| sign-off | SIGNOFF PASS at both levels | slice: PASS, 28 checks in the whole run, 29 in the release run; top: PASS, 30 checks in the whole run, 31 in the release run |

### Release 1.0 against release 1.1

| figure | release 1.1 target | release 1.0 (R12) | release 1.1 (R14) |
|---|---|---|---|
| hold buffers on scan hops, slice | at most 488 | 4,880 | 72 (of 1,198 hold buffers; 5,804 in 1.0) |
| hold buffers on scan hops, top own cells | at most 479 | 4,794 | 126 (of 1,289; 6,135 in 1.0) |
| routed slice utilization | reported | 64.77% (36,362 cells) | 60.48% (31,451 cells) |
| power, slice / top (sign-off, same bench activity) | lower than 1.0 | 28.329 / 230.56 mW | 27.937 / 227.26 mW |
| own IR per rail at 1.25 x peak | no higher than 1.0 | 1.244% VDD, 1.172% VSS | 1.219% VDD, 1.141% VSS |
| slice setup and flat setup at SS | more than +4.1 ps | +4.1 / +4.1 ps | +15.2 / +15.2 ps |
| hold at FF, slice / top / flat | met | +0.4 / +7.2 / +1.1 ps | +0.9 / +7.6 / +4.8 ps |
| top clock slew at TT | at most 57 ps | 59.8 ps | 51.3 ps |

Every other row of the target table stays met. The cost of the new order is
scan wire: 27.1 mm in the slice against 10.2 mm, and the slice's global-route
wire grew 2.8% with no overflow.

### Open

- The window count is 16, set by the plan's rule (the value that comes
  nearest 24,000 cells a slice), which makes the slice 20% larger than the
  estimate and gives 40 SRAMs rather than 56; `runs/r01_window_count.rst` has
  the trial.
- The slice's worst hold is a shift-mode path from `scan_in[9]` into its
  chain's first flop (+0.9 ps at FF), a port budget that the new order did
  not change. The top's worst slew at SS is 317.6 ps against 320 ps, on a
  slice's `ring_in[12]` pin.
- The top's `ring_clk` chain still crosses once from the register tree into
  the counters' gated shadow tree, which is clocked up to 93 ps later at FF,
  so a few of its hops keep hold buffers.
- Extraction inside an OpenROAD session rewrites the wires of the database in
  that session, so the flow extracts only in sessions that save nothing, and
  the routed ECO of the top routes every net again.
- What sign-off and the own checks do not cover is listed in
  doc/integration.rst, section "Open items".

### Release 1.0

Release 1.0 is the layout of run R12 (`runs/r12_release.rst`), built from
commit 22faf1f. The flow on `main` no longer builds it. To rebuild it, check
out 3a61886 (whose layout is that of 22faf1f, with the later fixes to the
views step and the sign-off order), link an empty build folder and run
`make -j2 signoff model THREADS=8 SIGNOFF_FLAGS=--record`. R13 rebuilt R12's
slice from that commit with eight threads and measured the same 36,362 cells
and 5,804 hold buffers. Its figures are in `runs/signoff.csv` at 3a61886.

## RTL freeze

The derivative's RTL is frozen as of commit f08c292 (`w32/rtl.patch`, with no
timing fix, since its placement met setup at SS by +86.7 ps in R17), and its
outlines as of commit f49b204: the slice is 187.488 x 98.280 um and the top
767.232 x 231.120 um. The specification derives both in its chapter
"32-window derivative" from the trial placement R17. They do not grow.

The RTL is frozen as of commit 25592fb, with the top's scan port count of
5dc4ada (eight chains of its own, 104 scan ports in all). The slice outline
that 56% utilization of the scan-inserted netlist gives is 142.128 x 94.770 um,
and the top that follows from it is 585.792 x 224.100 um; the specification
derives both (sections "Utilization and outline" and "Top outline"). Any later
RTL change needs a reason from a report, a review finding or a failing test.
The column grant patch (`eco/column_grant/rtl.patch`, release 1.2 and the
derivative) has the reason of design review R42 and its failing bench run.

## Tools

The project needs the `signoff` command installed on the machine, which is its
sign-off, and OpenROAD, OpenSTA, Yosys (with `read_slang`), Verilator, KLayout,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model`
also needs rumur (Debian package `rumur`) and a C compiler, and the scan flush
and four-state runs need Icarus Verilog (Debian package `iverilog`); `make
deps` installs both (as root).

## Commands

| command | what it does |
|---|---|
| `make test` | the test command of CI: the lock, design, bench and coverage checks at both levels for release 1.1, the same with the mutant check for the release 1.2 configurations on the patched copy and for the derivative's two configurations (`make test-w32`), the merge stage between two slice models (`make merge-stage-test`), the synthesized netlists of both releases against their digests, the check that `eco/flushes/cases.patch` equals what the patched model generates, synthesis, both slices through placement, the early sign-off runs of all five levels (release 1.1's slice and top, release 1.2's top, the derivative's slice and top) and the floorplan checks of both placed slices |
| `make synth` | synthesizes the slice and the top into `build/<level>/synth.v` |
| `make place` | floorplan, power grid and placement of both levels; the top's needs the routed slice's views |
| `make route-<level>`, `make final-<level>`, `make gds-<level>` | detailed routing, fill and the final database, and the merged GDS of one level |
| `make deps` | installs the Debian packages that the closing pass needs beyond CI's (`rumur`, `iverilog`) |
| `make bench-slice-mutants`, `make bench-top-mutants` | release 1.1's bench, coverage and mutant checks, which CI runs without the mutants |
| `make model` | the Murphi models of the window protocol and the slice pipeline (outside CI, about six minutes) |
| `make signoff` | release 1.2, outside CI: release 1.1's slice to GDS, its digests checked against R14's, the FLUSHES ECO on the routed slice, the top laid out from the patched RTL on the ECO slice's views (its stages at 14 threads of their own, `ECO_TOP_THREADS`), the whole sign-off of both configurations, the own checks on their databases and their views; with `SIGNOFF_FLAGS=--record` on an empty build folder it is the closing pass; run `make deps` first |
| `make signoff-1.1` | release 1.1 alone, as R14 built it: every level to GDS, the whole sign-off of both levels, the own checks and the views; `make -j2 signoff-1.1 model THREADS=8 SIGNOFF_FLAGS=--record` on an empty build folder is release 1.1's closing pass (3.9 hours in R14) |
| `make eco-src`, `make eco-cases` | the patched copy of the sources in `build/eco/src`; the expected outputs of the patched model, written to `eco/flushes/cases.patch` |
| `make eco-slice`, `make eco-top` | the ECO slice (`build/eco/lro_slice`: resynthesized patched RTL, edited and rerouted database, final files, GDS, timing views) and release 1.2's top (`build/eco/lro_top`: the patched RTL through every stage to GDS, on the ECO slice's views) |
| `make merge-stage-test` | one patched merge stage between two slice models in Icarus: aggregates never interleaved, one beat per cycle and a share difference of at most one longest aggregate with both slices backlogged |
| `make eco-own-checks`, `make eco-views`, `make eco-images` | the own checks on the ECO databases, the ECO's hand-off views in `build/eco/views/`, and the pictures of the ECO slice |
| `make views` | hand-off views of both levels from their final databases into `build/views/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, scan chain description, bump picture), with a manifest in `build/views/README.txt` |
| `make scan-hops-<level>` | hold slack at FF in shift mode of every scan hop before hold repair, split by hops on one clock leaf and hops across leaves (`build/<level>/reports/scan_hops.txt`) |
| `make hold-gap-<level>` | hold at FF of every endpoint near it on the global-route estimate and on the routed, extracted database, and what routing took from each |
| `make measure` | cells, utilization, SLVT share, clock insertion and skew, and hold buffers by class, of each routed level |
| `make own-checks` | scan flush and four-state reset (Icarus), latency, flat timing, IR per slice position and measurements, on the routed levels, and the top's floorplan check, which needs the routed slice's views and so is not in CI |
| `make w32-src`, `make synth-w32` | the derivative's copy of the sources in `build/w32/src`, and its synthesis of both levels |
| `make build/lro_top_w32/final.gds` | the derivative through every stage of both levels (the slice's stages first), on the release's stage scripts; `make trial-grt-w32` is R17's global route of the placed slice |
| `make test-w32`, `make w32-cases` | the derivative's function checks (part of `make test`); its cases, generated from the copy's model |
| `make w32-own-checks`, `make w32-views` | the own checks on the derivative's databases and sign-off runs (scan flush, four-state, flat timing, IR per slice position, measurements, the top's floorplan check, latency and the merged GDS's structure names), and its hand-off views in `build/w32/views/` |
| `make signoff-w32` | the derivative's whole pass, outside CI: both levels to GDS, the whole sign-off of both (the slice's beside the top's build with `make -j2`), the own checks and the views; `make deps` first (R22 and R23 ran its steps in about 3 h 30 min) |

`build/` holds every generated file and is not committed.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface and design review |
| `rtl/` | SystemVerilog, one module per file, with the macro wrappers and behavioural models |
| `tb/`, `tests/cases/` | the self-checking bench and its cases, generated by `model/gen_cases.py` |
| `tests/faults/` | deliberate faults that sign-off plants to see a check fail |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis scripts and the Tcl flow library with its per-level stages |
| `eco/` | the release 1.2 ECO: its patches, its stage scripts, its Makefile part and release 1.1's digests |
| `w32/` | the 32-window derivative: its RTL and bench patches and its Makefile parts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the table of runs, their records, report excerpts and pictures |
