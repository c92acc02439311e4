# Chipata-LRO

Chipata-LRO is the multi-flow large receive offload engine of the storage DPU. It
takes one 128-bit TCP segment descriptor per cycle from the packet parser, merges the
segments of each NVMe/TCP connection into aggregates even when they arrive out of
order, and sends the aggregates to the host DMA queues as 16-byte gather elements,
two per 256-bit beat. It is implemented in ASAP7 at 800 MHz on two levels, `lro_top`
and eight copies of the hardened `lro_slice`, each slice with its own flow cache,
window-state macro and slot banks.

![Routed top of run R12: eight slices in two rows along the spine, supply nets left out](runs/images/r12_lro_top_routed.png)

The picture is the routed top of run R12 without its supply nets: eight
slices in two rows of four, with the dispatch spine and the merge chain
between them. The routed slice is in `runs/images/r10_lro_slice_routed.png`
(run R10, which R12 rebuilt with identical databases).

## Release 1.0

Release 1.0 is the layout of run R12, built from commit 22faf1f by one
`make -j2 signoff model THREADS=8 SIGNOFF_FLAGS=--record` on a clean checkout
with an empty build folder (`runs/r12_release.rst`). Both levels end in
SIGNOFF PASS in that whole run and in a release run (`--release`), the
project's own checks pass, the models pass, and `signoff/pending` is empty,
so the design is signed off. The pass's last step, the hand-off views,
stopped on a race between two of its sessions under `make -j2`; commit
191d95c mended it, and `make views` then wrote all 23 views from the pass's
databases. The pass rebuilt R10's slice, and the top of an earlier build of
the same commit, with identical databases, netlists and DEF (the GDS and SPEF
files differ only in their time stamps), and sign-off's record check compares
each new whole run with `runs/signoff.csv`. R12 moved the slices' `ring_clk` pins onto
taps at the spine, which cured the last flat timing miss of R11 (hold 3.6 ps
short at FF inside two slices, now +1.1 ps). What stays open is listed under
"Open" below; none of it is a sign-off row.

| target | specification | measured (R12) |
|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.25 ns with 5% OCV and 40 ps uncertainty | slice +4.1 ps; top +82.1 ps; flat, top with all slice netlists, +4.1 ps |
| hold, 10 ps uncertainty | no violation | slice +0.4 ps at FF; top +7.2 ps at FF, +14.8 ps at TT, +23.0 ps at SS; flat +1.1 ps at FF, +17.3 ps at SS |
| port skew at SS | at most 62.5 ps (`clk`) | slice 31.4 ps; top 21.0 ps |
| clock slew at TT | at most 60 ps | slice 44.7 ps; top 59.8 ps |
| slew | at most 320 ps | slice 305.5 ps; top 291.1 ps at SS |
| ring clock | 5.0 ns | met at both levels and flat |
| input acceptance in the workload run | at least 95% of offered cycles | 100.00% |
| latency from slice input to bitmap | at most 7 cycles | 6 cycles for each of 17 segments (`make latency`) |
| slice utilization | 56% of the scan-inserted netlist | 55.92% at the floorplan (outline 142.128 x 94.770 um); 64.77% routed, with the tree and about 5,800 hold buffers |
| SLVT share of cells | at most 32% | slice 14.4% at synthesis, 8.37% routed; top 18.9% at synthesis, 11.45% routed |
| channels between slices | at most 10 um | 4.32 um |
| cells | about 24,000 a slice, 15,000 at the top | 28,953 a slice and 16,862 at the top at synthesis |
| SRAMs | 56 at 32 windows | 40 at 16 windows (R01) |
| scan | chains of one domain, at most 1,000 flops | slice 11 chains of 669 or 670 flops and one of 345; top 104 chains in all with the slices'; flush passes on both routed netlists |
| static IR drop at 1.25 x peak | at most 3% per rail | 1.244% (VDD, `g_slice[7]`) and 1.172% (VSS, `g_slice[0]`) at the worst slice position, slice and top grids together (an estimate, own check); sign-off 1.456% and 1.274% from the bumps to the slice pins against its 1.8% share, 0.507% inside the slice against 0.6% |
| sign-off | SIGNOFF PASS at both levels | slice: PASS, 28 checks in the whole run, 29 in the release run; top: PASS, 30 checks in the whole run, 31 in the release run |

### Open

- The window count is 16, set by the plan's rule (the value that comes
  nearest 24,000 cells a slice), which makes the slice 20% larger than the
  estimate and gives 40 SRAMs rather than 56; `runs/r01_window_count.rst` has
  the trial.
- Release 1.0's margins are thin in places: the slice's setup (+4.1 ps),
  flat hold at FF inside the slices (+1.1 ps) and the top's clock slew at TT
  (59.8 ps against 60 ps). R13 shows wider ones (above); they stand once the
  release 1.1 pass confirms them.
- The slice's worst hold in R13 is a shift-mode path from `scan_in[9]` into
  its chain's first flop (+0.9 ps at FF), a port budget that the new order
  did not change.
- In release 1.0 the slice's scan chains are ordered by location before the
  tree, and scan hops take 4,880 of its 5,804 hold buffers; the slice's
  abstract (LEF) draws its obstruction up to 94.793 um, past its 94.770 um
  outline. Both are mended on `main` for release 1.1 (above).
- Extraction inside an OpenROAD session rewrites the wires of the database in
  that session, so the flow extracts only in sessions that save nothing, and
  the routed ECO of the top routes every net again (43 minutes in R12).
- What sign-off and the own checks do not cover is listed in
  doc/integration.rst, section "Open items".

Commits after 22faf1f change no layout: 191d95c mends the views step,
39757fa moves a repeated loop of the top's clock stage into a procedure (the
stage, run again on the same inputs, writes the same database), and e47062a
corrects a comment of the kit file on the fast corner's temperature. A rerun
of `make -j2 signoff` on the pass's build showed the top's sign-off starting
before the slice's had judged its GDS again; ee19ffc orders them, and the
top's whole run then passed again (`runs/r12_release.rst`).

## Toward release 1.1

Since commit 3a61886 the flow on `main` is that of the coming release 1.1,
and it no longer builds release 1.0's layout. Each level's scan chains are
stitched after its clock tree, in a depth-first walk of the tree, which keeps
hold repair off almost every scan hop; hold repair keeps 7 ps in hand at the
slice, from the change measured between the repair's wire estimate and the
routed wires; setup repair at global route keeps 10 ps in hand; the top's
clock stage upsizes slow leaf drivers; the slice abstract is clipped to its
outline; and `make views` adds a scan chain description of each level.
`make scan-hops-<level>` and `make hold-gap-<level>` report the figures that
set these. Run R13 (`runs/r13_scan_order.rst`) is the development build of
this flow, built from commit 278005f stage by stage in a working build
folder, not the release pass.

| figure | release 1.1 target | release 1.0 (R12) | R13 development build |
|---|---|---|---|
| hold buffers on scan hops, slice | at most 488 | 4,880 | 72 (of 1,198 hold buffers) |
| hold buffers on scan hops, top own cells | at most 479 | 4,794 | 126 (of 1,289) |
| routed slice utilization | reported | 64.77% | 60.48% (31,451 cells, 36,362 before) |
| power, slice / top (sign-off) | lower than 1.0 | 28.329 / 230.56 mW | 27.937 / 227.26 mW |
| own IR per rail at 1.25 x peak | no higher than 1.0 | 1.244% VDD, 1.172% VSS | 1.219% VDD, 1.141% VSS |
| slice setup and flat setup at SS | more than +4.1 ps | +4.1 / +4.1 ps | +15.2 / +15.2 ps |
| hold at FF, slice / top / flat | met | +0.4 / +7.2 / +1.1 ps | +0.9 / +7.6 / +4.8 ps |
| top clock slew at TT | at most 57 ps | 59.8 ps | 51.3 ps |

Every check of both levels' sign-off on R13 passes except `record`, which
compares the run with release 1.0's figures in `runs/signoff.csv` (cell area
and wire length differ, as expected), and the top's `levels`, which reads
the slice run's verdict. The scan flush and the four-state check pass on
both routed netlists. The release pass rewrites `runs/signoff.csv` with
`--record`. Release 1.1 itself, one clean-checkout `make signoff` that ends
without a step by hand followed by the release runs, has not been run yet,
so the R13 figures are those of a development build and the design as signed
off is still release 1.0.

Release 1.0 is rebuilt from its own commit: check out 3a61886 (whose layout is
that of 22faf1f, with the later fixes to the views step and the sign-off
order), link an empty build folder and run `make -j2 signoff model THREADS=8
SIGNOFF_FLAGS=--record`. R13 rebuilt R12's slice from that commit with eight
threads and measured the same 36,362 cells and 5,804 hold buffers.

## RTL freeze

The RTL is frozen as of commit 25592fb, with the top's scan port count of
5dc4ada (eight chains of its own, 104 scan ports in all). The slice outline
that 56% utilization of the scan-inserted netlist gives is 142.128 x 94.770 um,
and the top that follows from it is 585.792 x 224.100 um; the specification
derives both (sections "Utilization and outline" and "Top outline"). Any later
RTL change needs a reason from a report, a review finding or a failing test.

## Tools

The project needs the `signoff` command installed on the machine, which is its
sign-off, and OpenROAD, OpenSTA, Yosys (with `read_slang`), Verilator, KLayout,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model`
also needs rumur (Debian package `rumur`) and a C compiler, and the scan flush
and four-state runs need Icarus Verilog (Debian package `iverilog`).

## Commands

| command | what it does |
|---|---|
| `make test` | the test command of CI: the lock, design, bench, coverage and mutant checks at both levels, synthesis, the slice through placement, the early sign-off runs at both levels and the floorplan check |
| `make synth` | synthesizes the slice and the top into `build/<level>/synth.v` |
| `make place` | floorplan, power grid and placement of both levels; the top's needs the routed slice's views |
| `make route-<level>`, `make final-<level>`, `make gds-<level>` | detailed routing, fill and the final database, and the merged GDS of one level |
| `make model` | the Murphi models of the window protocol and the slice pipeline (outside CI, about six minutes) |
| `make signoff` | every level to GDS, the whole sign-off of both levels, then the project's own checks and the hand-off views (outside CI); `make -j2 signoff model THREADS=8 SIGNOFF_FLAGS=--record` on an empty build folder is the closing pass, which records the figures in `runs/signoff.csv` (3.5 hours on eight threads in R12) |
| `make views` | hand-off views of both levels from their final databases into `build/views/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, scan chain description, bump picture), with a manifest in `build/views/README.txt` |
| `make scan-hops-<level>` | hold slack at FF in shift mode of every scan hop before hold repair, split by hops on one clock leaf and hops across leaves (`build/<level>/reports/scan_hops.txt`) |
| `make hold-gap-<level>` | hold at FF of every endpoint near it on the global-route estimate and on the routed, extracted database, and what routing took from each |
| `make measure` | cells, utilization, SLVT share, clock insertion and skew, and hold buffers by class, of each routed level |
| `make own-checks` | scan flush and four-state reset (Icarus), latency, flat timing, IR per slice position and measurements, on the routed levels, and the top's floorplan check, which needs the routed slice's views and so is not in CI |

`build/` holds every generated file and is not committed.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface and design review |
| `rtl/` | SystemVerilog, one module per file, with the macro wrappers and behavioural models |
| `tb/`, `tests/cases/` | the self-checking bench and its cases, generated by `model/gen_cases.py` |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis scripts and the Tcl flow library with its per-level stages |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the table of runs, their records, report excerpts and pictures |
