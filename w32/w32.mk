# 32-window derivative (release 2.0): levels lro_slice_w32 and lro_top_w32
W32_ROOT := build/w32
W32_SRC := $(W32_ROOT)/src
W32_RTL_PATCHES := eco/flushes/rtl.patch eco/column_grant/rtl.patch w32/rtl.patch
W32_BENCH_PATCHES := eco/flushes/bench.patch $(wildcard w32/bench.patch) eco/column_grant/bench.patch w32/column_grant_bench.patch

# The frozen sources with release 1.2's patch and the derivative's own. The RTL
# and the bench are copied apart, so that a bench change leaves synthesis alone.
# The patched files reach the copy only where their content changed, and
# synthesis depends on the files, so that a patch to one level's files leaves
# the other level's synthesis, and all that is built from it, alone.
W32_STAGE := $(W32_ROOT)/stage
$(W32_SRC)/.rtl_done: $(W32_RTL_PATCHES) $(shell find rtl tests/latency -type f 2>/dev/null) flow/lib/sync_tree.sh
	rm -rf $(W32_STAGE)
	mkdir -p $(W32_STAGE)/tests
	cp -a rtl $(W32_STAGE)/
	cp -a tests/latency $(W32_STAGE)/tests/
	for file in $(W32_RTL_PATCHES); do \
	  patch -p1 -s -f --no-backup-if-mismatch -d $(W32_STAGE) < $$file || exit 1; \
	done
	flow/lib/sync_tree.sh $(W32_STAGE)/rtl $(W32_SRC)/rtl
	flow/lib/sync_tree.sh $(W32_STAGE)/tests/latency $(W32_SRC)/tests/latency
	rm -rf $(W32_STAGE)
	touch $@

$(W32_SRC)/.bench_done: $(W32_BENCH_PATCHES) $(W32_SRC)/.rtl_done $(shell find tb model -type f 2>/dev/null)
	rm -rf $(W32_SRC)/tb $(W32_SRC)/model
	cp -a tb model $(W32_SRC)/
	for file in $(W32_BENCH_PATCHES); do \
	  patch -p1 -s -f --no-backup-if-mismatch -d $(W32_SRC) < $$file || exit 1; \
	done
	touch $@

w32-src: $(W32_SRC)/.rtl_done $(W32_SRC)/.bench_done

W32_SLICE_RTL := $(patsubst rtl/%,$(W32_SRC)/rtl/%,$(SLICE_RTL))
W32_TOP_RTL := $(patsubst rtl/%,$(W32_SRC)/rtl/%,$(TOP_RTL))

$(W32_SRC)/rtl/%: $(W32_SRC)/.rtl_done
	@test -f $@

# synthesis
build/lro_slice_w32/synth.v: $(W32_SLICE_RTL) flow/synth/synth.tcl flow/synth/cell_count.py $(LIB_STAMP)
	mkdir -p build/lro_slice_w32/synth
	SYNTH_TOP=lro_slice_w32 SYNTH_FILES="$(W32_SLICE_RTL)" SYNTH_BLOCKS="" SYNTH_BLOCK_FILES="" \
	SYNTH_LIB_DIR=$(LIB_DIR) SYNTH_REPORT_DIR=build/lro_slice_w32/synth SYNTH_PERIOD_PS=$(PERIOD_PS) \
	SYNTH_NETLIST=$@.tmp yosys -c flow/synth/synth.tcl > build/lro_slice_w32/synth/yosys.log
	python3 flow/synth/cell_count.py $@.tmp lro_slice_w32 --depth 2 > build/lro_slice_w32/synth/cells.txt; \
	  status=$$?; cat build/lro_slice_w32/synth/cells.txt; exit $$status
	mv $@.tmp $@

build/lro_top_w32/synth.v: $(W32_TOP_RTL) $(W32_SLICE_RTL) flow/synth/synth.tcl flow/synth/cell_count.py $(LIB_STAMP)
	mkdir -p build/lro_top_w32/synth
	SYNTH_TOP=lro_top SYNTH_FILES="$(W32_TOP_RTL)" SYNTH_BLOCKS="lro_slice_w32" SYNTH_BLOCK_FILES="$(W32_SLICE_RTL)" \
	SYNTH_LIB_DIR=$(LIB_DIR) SYNTH_REPORT_DIR=build/lro_top_w32/synth SYNTH_PERIOD_PS=$(PERIOD_PS) \
	SYNTH_NETLIST=$@.tmp yosys -c flow/synth/synth.tcl > build/lro_top_w32/synth/yosys.log
	python3 flow/synth/cell_count.py $@.tmp lro_top > build/lro_top_w32/synth/cells.txt; \
	  status=$$?; cat build/lro_top_w32/synth/cells.txt; exit $$status
	mv $@.tmp $@

synth-w32: build/lro_slice_w32/synth.v build/lro_top_w32/synth.v

.PHONY: w32-src synth-w32

# physical levels, on the release's scripts
lro_slice_w32_SDC := constraints/lro_slice_func.sdc
lro_top_w32_SDC := constraints/lro_top_func.sdc
lro_slice_w32_MACRO_LEFS := $(lro_slice_MACRO_LEFS)
W32_SLICE_LEF := build/lro_slice_w32/abstract/lro_slice_w32.lef
W32_SLICE_VIEWS := $(foreach corner,$(CORNERS) typical,build/lro_slice_w32/abstract/lro_slice_w32_$(corner).lib)
lro_top_w32_MACRO_LEFS := $(W32_SLICE_LEF)
lro_top_w32_GDS_INPUTS := build/lro_slice_w32/final.gds
# The top's first detailed route stops after the router's first iterations:
# it only gives the routed ECO its parasitics, and the ECO routes every net
# again from the guides (R18: 48 min for each of the two routes).
lro_top_w32_ROUTE := ROUTE_END_ITER=1
lro_top_w32_FINAL_SOURCE := route_eco
lro_top_w32_DESIGN := lro_top

$(eval $(call physical_level,lro_slice_w32,flow/lro_slice/setup.tcl flow/lro_slice/floorplan.tcl,flow/lro_slice/pdn.tcl))
$(eval $(call physical_level,lro_top_w32,flow/lro_top/setup.tcl flow/lro_top/floorplan.tcl $(W32_SLICE_LEF) $(W32_SLICE_VIEWS),flow/lro_top/pdn.tcl flow/lro_top_w32/bump_map.csv))

build/lro_slice_w32/cts.odb: flow/lro_slice/clock.tcl
build/lro_slice_w32/eco.odb: flow/lro_slice/eco.tcl flow/lro_slice/scan_inputs.tcl
build/lro_top_w32/cts.odb: flow/lro_top/clock.tcl build/lro_slice_w32/final.odb
build/lro_top_w32/eco.odb: flow/lro_top/eco.tcl flow/lro_top/scan_inputs.tcl

# the slice's views for the top, from the routed slice, one corner a session
build/lro_slice_w32/abstract/lro_slice_w32_%.lib: build/lro_slice_w32/final.odb flow/lib/abstract.tcl flow/lib/view_limits.py
	$(call run_stage,lro_slice_w32,abstract,CORNER=$* ABSTRACT_SOURCE=final,_$*)

$(W32_SLICE_LEF): build/lro_slice_w32/place.odb flow/lib/lef.tcl
	$(call run_stage,lro_slice_w32,lef)

# the top's routed ECO and slew swaps, as the release's
build/lro_top_w32/route_eco.odb: build/lro_top_w32/route.odb flow/lib/route_eco.tcl flow/lib/clock_split.tcl flow/lib/rename.tcl flow/lib/edits.tcl \
    flow/lib/legalize.tcl flow/lro_top/scan_inputs.tcl
	$(call run_stage,lro_top_w32,route_eco,$(lro_top_ROUTE) ROUTE_ECO_REROUTE=1 $(TOP_LATE_FIXES))

build/lro_top_w32/reports/swaps.txt: build/lro_top_w32/route_eco.odb flow/lib/swap.tcl
	$(call run_stage,lro_top_w32,swap,FINAL_SOURCE=route_eco)

build/lro_top_w32/final.odb: build/lro_top_w32/reports/swaps.txt
lro_top_w32_FINAL_ENV := SWAP_LIST=$(abspath build/lro_top_w32/reports/swaps.txt)

bump-map-w32: build/lro_top_w32/floorplan.odb
	$(call run_stage,lro_top_w32,bump_map)

power-sources-w32: build/lro_top_w32/pdn.odb
	cp build/lro_top_w32/power_sources.toml signoff/lro_top_w32.power.toml

.PHONY: bump-map-w32 power-sources-w32
-include w32/bench.mk

# trial global route of the placed netlist, for the channel widths
build/lro_slice_w32/reports/trial_grt.rpt: build/lro_slice_w32/place.odb flow/lib/trial_grt.tcl
	$(call run_stage,lro_slice_w32,trial_grt,QT_QPA_PLATFORM=offscreen)

trial-grt-w32: build/lro_slice_w32/reports/trial_grt.rpt

.PHONY: trial-grt-w32

# The first pass places the top on views of the slice after its tree, while
# the slice routes; the tree and everything after it take the routed views.
W32_EARLY_VIEWS := $(foreach corner,$(CORNERS) typical,build/lro_slice_w32/abstract/cts/lro_slice_w32_$(corner).lib)

build/lro_slice_w32/abstract/cts/lro_slice_w32_%.lib: build/lro_slice_w32/cts.odb flow/lib/abstract.tcl flow/lib/view_limits.py
	$(call run_stage,lro_slice_w32,abstract,CORNER=$* ABSTRACT_SOURCE=cts,_cts_$*)

top-w32-early: $(W32_EARLY_VIEWS) $(W32_SLICE_LEF) build/lro_top_w32/synth.v
	$(call run_stage,lro_top_w32,floorplan,VIEW_DIR=$(abspath build/lro_slice_w32/abstract/cts))
	$(call run_stage,lro_top_w32,bump_map,VIEW_DIR=$(abspath build/lro_slice_w32/abstract/cts))
	$(call run_stage,lro_top_w32,pdn,VIEW_DIR=$(abspath build/lro_slice_w32/abstract/cts))
	$(call run_stage,lro_top_w32,place,VIEW_DIR=$(abspath build/lro_slice_w32/abstract/cts))

.PHONY: top-w32-early
-include w32/checks.mk
