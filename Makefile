THREADS ?= 4
export TMPDIR := /tmp

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT
MACROS := fakeram7_64x256 fakeram_256x64 fakeregfile_32x46
PERIOD_PS := 1250

# sources for synthesis; flow/cells holds the cell-level clock gate
COMMON_RTL := rtl/common/lro_pkg.sv \
	$(filter-out rtl/common/lro_pkg.sv rtl/common/lro_clock_gate.sv,$(wildcard rtl/common/*.sv)) \
	flow/cells/lro_clock_gate.sv \
	$(wildcard rtl/mem/*.sv)
SLICE_RTL := $(COMMON_RTL) $(wildcard rtl/slice/*.sv)
TOP_RTL := $(COMMON_RTL) $(wildcard rtl/top/*.sv)

.PHONY: all synth synth-slice synth-top cells test lock bench-slice bench-top bench-slice-eco bench-top-eco bench-top-mutants bench-slice-mutants early-slice early-top early-top-eco model deps signoff

all: synth

# slow-corner Liberty for Yosys and ABC, set before the included files,
# whose synthesis rules name the stamp as a prerequisite
LIB_DIR := build/synth/lib
LIB_STAMP := $(LIB_DIR)/.done

# physical flow: place, floorplan checks, routing and views
PHYSICAL_THREADS ?= $(THREADS)
-include flow/flow.mk
-include flow/scan/scan.mk
-include flow/ir/ir.mk
-include flow/measure/measure.mk
-include flow/sta/sta.mk
-include flow/views.mk
-include eco/eco.mk
-include w32/w32.mk

# the Liberty unpacked: gunzip of the kit's files into build/synth/lib

$(LIB_STAMP):
	mkdir -p $(LIB_DIR)
	for vt in $(VTS); do \
	  for group in AO INVBUF OA SIMPLE; do \
	    for file in $(NLDM)/asap7sc7p5t_$${group}_$${vt}_SS_*.lib.gz; do \
	      gunzip -c $$file > $(LIB_DIR)/$$(basename $$file .gz) || exit 1; \
	    done; \
	  done; \
	  cp $(NLDM)/asap7sc7p5t_SEQ_$${vt}_SS_nldm_220123.lib $(LIB_DIR)/ || exit 1; \
	done
	for macro in $(MACROS); do cp $(NLDM)/$$macro.lib $(LIB_DIR)/ || exit 1; done
	touch $@

# synthesis
synth: synth-slice synth-top

synth-slice: build/lro_slice/synth.v

synth-top: build/lro_top/synth.v

build/lro_slice/synth.v: $(SLICE_RTL) flow/synth/synth.tcl flow/synth/cell_count.py $(LIB_STAMP)
	mkdir -p build/lro_slice/synth
	SYNTH_TOP=lro_slice SYNTH_FILES="$(SLICE_RTL)" SYNTH_BLOCKS="" SYNTH_BLOCK_FILES="" \
	SYNTH_LIB_DIR=$(LIB_DIR) SYNTH_REPORT_DIR=build/lro_slice/synth SYNTH_PERIOD_PS=$(PERIOD_PS) \
	SYNTH_NETLIST=$@.tmp yosys -c flow/synth/synth.tcl > build/lro_slice/synth/yosys.log
	python3 flow/synth/cell_count.py $@.tmp lro_slice --depth 2 > build/lro_slice/synth/cells.txt; \
	  status=$$?; cat build/lro_slice/synth/cells.txt; exit $$status
	mv $@.tmp $@

build/lro_top/synth.v: $(TOP_RTL) $(SLICE_RTL) flow/synth/synth.tcl flow/synth/cell_count.py $(LIB_STAMP)
	mkdir -p build/lro_top/synth
	SYNTH_TOP=lro_top SYNTH_FILES="$(TOP_RTL)" SYNTH_BLOCKS="lro_slice" SYNTH_BLOCK_FILES="$(SLICE_RTL)" \
	SYNTH_LIB_DIR=$(LIB_DIR) SYNTH_REPORT_DIR=build/lro_top/synth SYNTH_PERIOD_PS=$(PERIOD_PS) \
	SYNTH_NETLIST=$@.tmp yosys -c flow/synth/synth.tcl > build/lro_top/synth/yosys.log
	python3 flow/synth/cell_count.py $@.tmp lro_top > build/lro_top/synth/cells.txt; \
	  status=$$?; cat build/lro_top/synth/cells.txt; exit $$status
	mv $@.tmp $@

cells: synth
	python3 flow/synth/cell_count.py build/lro_slice/synth.v lro_slice
	python3 flow/synth/cell_count.py build/lro_top/synth.v lro_top

# continuous integration: the two longest runs, the tops' mutants of release 1.2 and of the
# derivative, are listed first so that make -j3 starts them first, then the derivative slice's
# placement, the longest chain after them
test: lock bench-top-eco bench-top-w32 check-floorplan-lro_slice_w32 bench-slice-eco early-slice early-top early-top-eco \
    check-floorplan-lro_slice eco-cases-check merge-stage-test synth-digests bench-top bench-slice test-w32

lock:
	signoff lock

# Release 1.1's bench and coverage. Its mutants are left out of CI: its RTL and bench are the
# locked sources, which no landing can change, its netlists are held to their digests
# (synth-digests), and release 1.2's mutants, on those sources with its patch, run below.
# bench-top-mutants and bench-slice-mutants run release 1.1's mutants outside CI.
bench-top:
	signoff run signoff/lro_top.toml -j $(THREADS) --only lock,design,bench,coverage --out build/checks/lro_top_bench

bench-slice:
	signoff run signoff/lro_slice.toml -j $(THREADS) --only lock,design,bench,coverage --out build/checks/lro_slice_bench

bench-top-mutants:
	signoff run signoff/lro_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/checks/lro_top_bench

bench-slice-mutants:
	signoff run signoff/lro_slice.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/checks/lro_slice_bench

# release 1.2's benches on the patched copy
bench-slice-eco: eco-src
	signoff run signoff/lro_slice_eco.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/checks/lro_slice_eco_bench

bench-top-eco: eco-src
	signoff run signoff/lro_top_eco.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/checks/lro_top_eco_bench

early-slice: build/lro_slice/place.odb
	signoff run signoff/lro_slice.toml -j $(THREADS) --early build/lro_slice/place.odb --out build/checks/lro_slice_early

# the slice has no views before routing, so its paths at the top wait for the whole run
early-top: build/lro_top/synth.v
	signoff run signoff/lro_top.toml -j $(THREADS) --early build/lro_top/synth.v -D slice_views= --out build/checks/lro_top_early

early-top-eco: build/eco/lro_top/synth.v eco-src
	signoff run signoff/lro_top_eco.toml -j $(THREADS) --early build/eco/lro_top/synth.v -D slice_views= --out build/checks/lro_top_eco_early

# protocol models, outside CI
model:
	model/murphi/run.sh

# Debian packages that the closing pass needs beyond CI's: rumur for the models,
# Icarus Verilog for the scan flush and the four-state check (needs root)
deps:
	apt-get update
	apt-get install -y rumur iverilog

# Release 1.2, outside CI: release 1.1's slice to GDS, the FLUSHES ECO on it, the top laid out
# from the patched RTL on the ECO slice's views, the sign-off of both configurations, the project's
# own checks on their databases and their views. SIGNOFF_FLAGS=--record makes it the recording
# pass. With make -j2 the slice's sign-off runs while the top is built; the own checks read
# sign-off's outputs, so they come after it.
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) eco-runs
	$(MAKE) eco-own-checks
	$(MAKE) eco-views
	$(MAKE) eco-images

# release 1.1 alone: every level to GDS, its sign-off, own checks and views
signoff-1.1:
	$(MAKE) signoff-runs
	$(MAKE) own-checks
	$(MAKE) views

signoff-runs: signoff-lro_slice signoff-lro_top

signoff-lock:
	signoff lock

signoff-lro_slice: build/lro_slice/final.gds $(SLICE_VIEWS) | signoff-lock
	signoff run signoff/lro_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# The top's levels check asks for the slice's own judgement of its GDS, which a
# slice run that is still going has not yet written.
signoff-lro_top: build/lro_top/final.gds | signoff-lock signoff-lro_slice
	signoff run signoff/lro_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# scan flush, four-state reset, latency, flat timing, IR per slice position, measurements
# and the top's floorplan check, which needs the routed slice's views and so stays out of CI
own-checks: scan-flush-lro_slice scan-flush-lro_top fourstate-lro_slice fourstate-lro_top \
    latency flat-timing own-ir measure check-floorplan-lro_top

latency:
	tests/latency/run.sh

# IR at 1.25 times the workload's power, from sign-off's power tables
own-ir:
	$(MAKE) ir IR_SLICE_POWER=build/signoff/lro_slice/power/instances.tsv \
	  IR_TOP_POWER=build/signoff/lro_top/power/instances.tsv

.PHONY: signoff-1.1 signoff-runs signoff-lock signoff-lro_slice signoff-lro_top own-checks latency own-ir
