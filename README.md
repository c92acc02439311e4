# Chipata-LRO

Chipata-LRO is the multi-flow large receive offload engine of the storage DPU. It
takes one 128-bit TCP segment descriptor per cycle from the packet parser, merges the
segments of each NVMe/TCP connection into aggregates even when they arrive out of
order, and sends the aggregates to the host DMA queues as 16-byte gather elements,
two per 256-bit beat. It is implemented in ASAP7 at 800 MHz on two levels, `lro_top`
and eight copies of the hardened `lro_slice`, each slice with its own flow cache,
window-state macro and slot banks.

![Routed slice: macro row along the north edge, logic band below, ports on the south edge](runs/images/lro_slice_routed.png)

The picture is the routed slice of run R08, without its supply nets.

## Status

The design is not signed off. The RTL is frozen (see below). The slice has
been taken through the whole flow to GDS and through a whole `signoff run`
(R09). Its routing, DRC, LVS, equivalence, crossings, gate-level bench,
parasitics and power checks pass. Hold of the scan inputs in shift mode, their
port buffers, clock slew at the typical corner at one leaf net, the slice's
static IR drop (1.92% against its share of 0.6%, all at the window-state
macro, whose own M5 straps are now in the grid stage but not yet routed) and
the RTL proof are open,
each with its row in `signoff/pending`. The RTL proof fails only because
synthesis renames, merges and removes registers; a synthesis change that
passes it is described in R09 but is not yet in the flow. The top has been
placed, stitched, clocked, repaired and globally routed on views of the
repaired slice. Its detailed route stalled at 45 markers and was started again
with a cap of ten rounds, so the top has no GDS, no whole sign-off run, no
flat timing and no IR result yet.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.25 ns with 5% OCV and 40 ps uncertainty | slice routed, sign-off extraction: +65.4 ps; top at global route: +184.4 ps | R08 |
| hold at FF, 10 ps uncertainty | no violation | slice `func` met; slice `shift`: 12 scan-input paths miss, worst -46.3 ps at SS and -30.8 ps at FF | R08 |
| ring clock | 5.0 ns | slice: met | R08 |
| input acceptance in the workload run | at least 95% of offered cycles | 100.00% | sign-off bench |
| latency from slice input to bitmap | at most 7 cycles | 6 cycles for each of 17 segments (`make latency`) | R08 |
| slice utilization | 56% of the scan-inserted netlist | 55.94% at the floorplan (outline 142.128 x 94.770 um); 64.48% routed, with the tree and 6,100 hold buffers | R08 |
| SLVT share of cells | at most 32% | slice 18.8% at synthesis, 11.64% routed; top 20.5% at synthesis | R08 |
| channels between slices | at most 10 um | 4.32 um | R08 |
| cells | about 24,000 a slice, 15,000 at the top | 28,839 a slice and 16,885 at the top at synthesis | R08 |
| SRAMs | 56 at 32 windows | 40 at 16 windows | R01 |
| scan | chains of one domain, at most 1,000 flops | slice 11 x 664 and 345; top 7 x 905 or 906 and 178; slice flush passes on the routed netlist | R08 |
| static IR drop at 1.25 x peak | at most 3% per rail | not measured at 1.25 x: the project's analysis needs the top's power table; sign-off's slice check at the workload power gives 1.92% (VDD) and 1.79% (VSS) against the slice's share of 0.6% | R09 |
| sign-off | SIGNOFF PASS at both levels | slice: FAIL, on two pending rows that the run showed stale (parasitics, power) and the unrecorded power figure, all three since put right, with rtl, ir, slack, electrical and clocks open and listed in `signoff/pending`; top: not run whole; CI: lock, design, bench, coverage and mutants pass at both levels | R09, CI |

Figures are from the runs of R08 (commits 25592fb, 5dc4ada and 64e754d) and
R09 (the slice's fill stage and sign-off of commit b31cac8, with the bench of
8e7bf49), and the sign-off row also from the CI run of the landing commit.
The slice's grid stage of b6e124c is newer than every routed result. The window count was set to 16 by the plan's
rule (the value that comes nearest 24,000 cells a slice), which makes the slice
20% larger than the estimate and gives 40 SRAMs rather than 56;
`runs/r01_window_count.rst` has the trial.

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
| `make place` | floorplan, power grid and placement of both levels, with the slice views for the top |
| `make route-<level>`, `make final-<level>`, `make gds-<level>` | detailed routing, fill and the final database, and the merged GDS of one level |
| `make model` | the Murphi models of the window protocol and the slice pipeline (outside CI, about six minutes) |
| `make signoff` | every level to GDS, the whole sign-off of both levels and the project's own checks (outside CI, several hours) |
| `make own-checks` | scan flush and four-state reset (Icarus), latency, flat timing, IR per slice position and measurements, on the routed levels |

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
