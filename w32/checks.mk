# The derivative's whole pass: both levels to GDS, their sign-off runs, own
# checks and views. With make -j2 the slice's sign-off runs while the top is
# built. Sign-off reads the bench and model from the copy, which the physical
# stages alone do not write.
signoff-w32:
	$(MAKE) w32-runs
	$(MAKE) w32-own-checks
	$(MAKE) w32-views

w32-runs: signoff-lro_slice_w32 signoff-lro_top_w32

signoff-lro_slice_w32: build/lro_slice_w32/final.gds $(W32_SLICE_VIEWS) w32-src | signoff-lock
	signoff run signoff/lro_slice_w32.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-lro_top_w32: build/lro_top_w32/final.gds w32-src | signoff-lock signoff-lro_slice_w32
	signoff run signoff/lro_top_w32.toml -j $(THREADS) $(SIGNOFF_FLAGS)

.PHONY: signoff-w32 w32-runs signoff-lro_slice_w32 signoff-lro_top_w32

# databases and sign-off runs
W32_SLICE_NETLIST ?= build/lro_slice_w32/final.v
W32_TOP_NETLIST ?= build/lro_top_w32/final.v
W32_SLICE_SCAN_REPORT ?= build/lro_slice_w32/reports/scan_chains.txt
W32_TOP_SCAN_REPORT ?= build/lro_top_w32/reports/scan_chains.txt
W32_SLICE_DB ?= build/lro_slice_w32/final.odb
W32_TOP_DB ?= build/lro_top_w32/final.odb
W32_TOP_GDS ?= build/lro_top_w32/final.gds
W32_BUMP_MAP ?= flow/lro_top_w32/bump_map.csv
W32_POWER_SOURCES ?= build/lro_top_w32/power_sources.toml
W32_SIGNOFF ?= build/signoff
W32_SLICE_RUN ?= $(W32_SIGNOFF)/lro_slice_w32
W32_TOP_RUN ?= $(W32_SIGNOFF)/lro_top_w32

# The top keeps its module name, lro_top, and both levels read the release's
# constraints, so those names differ from the levels'.
W32_TOP_MODULE := lro_top
W32_SLICE_CONSTRAINTS := $(patsubst constraints/%_func.sdc,%,$(lro_slice_w32_SDC))
W32_TOP_CONSTRAINTS := $(patsubst constraints/%_func.sdc,%,$(lro_top_w32_SDC))

W32_CHECK_VARS := \
  SCAN_SLICE_NETLIST=$(W32_SLICE_NETLIST) SCAN_TOP_NETLIST=$(W32_TOP_NETLIST) \
  SCAN_SLICE_REPORT=$(W32_SLICE_SCAN_REPORT) SCAN_TOP_REPORT=$(W32_TOP_SCAN_REPORT) \
  FOURSTATE_SLICE_NETLIST=$(W32_SLICE_NETLIST) FOURSTATE_TOP_NETLIST=$(W32_TOP_NETLIST) SCAN_WORK=$(W32_ROOT)/scan \
  FLAT_DESIGN=$(W32_TOP_MODULE) FLAT_SLICE_MASTER=lro_slice_w32 \
  SLICE_NETLIST=$(W32_SLICE_RUN)/layout/final.v SLICE_SPEF=$(W32_SLICE_RUN)/parasitics/CORNER.spef \
  TOP_NETLIST=$(W32_TOP_RUN)/layout/final.v TOP_SPEF=$(W32_TOP_RUN)/parasitics/CORNER.spef \
  FLAT_ROOT=$(W32_ROOT)/flat_timing/lro_top_w32 \
  IR_SLICE_MASTER=lro_slice_w32 IR_SLICE_ODB=$(W32_SLICE_DB) IR_TOP_ODB=$(W32_TOP_DB) \
  IR_BUMP_MAP=$(W32_BUMP_MAP) IR_SOURCES=$(W32_POWER_SOURCES) IR_OUT=$(W32_ROOT)/ir \
  IR_SLICE_POWER=$(W32_SLICE_RUN)/power/instances.tsv IR_TOP_POWER=$(W32_TOP_RUN)/power/instances.tsv

# measurements of both levels
lro_slice_w32_MEASURE_DB ?= $(W32_SLICE_DB)
lro_top_w32_MEASURE_DB ?= $(W32_TOP_DB)
$(eval $(call measure_level,lro_slice_w32))
$(eval $(call measure_level,lro_top_w32))

w32-scan-flush:
	$(MAKE) $(W32_CHECK_VARS) scan-flush-lro_slice scan-flush-lro_top

w32-fourstate:
	$(MAKE) $(W32_CHECK_VARS) fourstate-lro_slice fourstate-lro_top

w32-flat-timing:
	$(MAKE) $(W32_CHECK_VARS) flat-timing

w32-ir:
	$(MAKE) $(W32_CHECK_VARS) ir

w32-measure: measure-lro_slice_w32 measure-lro_top_w32

w32-check-floorplan: check-floorplan-lro_top_w32

# the patched copy of the latency check, with its own bench and macro models
w32-latency: $(W32_SRC)/.rtl_done
	LATENCY_DESIGN=designs/lro_slice_w32.json LATENCY_BUILD=$(W32_ROOT)/latency sh $(W32_SRC)/tests/latency/run.sh

# the merged top holds the derivative's slice and none of the release's
w32-gds-names:
	$(PYTHON_EXE) flow/check_gds_names.py $(W32_TOP_GDS) --absent lro_slice --present lro_slice_w32

w32-own-checks:
	$(MAKE) $(W32_CHECK_VARS) scan-flush-lro_slice scan-flush-lro_top fourstate-lro_slice fourstate-lro_top \
	  flat-timing ir measure-lro_slice_w32 measure-lro_top_w32 check-floorplan-lro_top_w32
	$(MAKE) w32-latency
	$(MAKE) w32-gds-names

# hand-off views under the levels' names, in their own folder
w32-views:
	$(MAKE) views VIEWS_SLICE=lro_slice_w32 VIEWS_TOP=lro_top_w32 VIEWS_TOP_MODULE=$(W32_TOP_MODULE) \
	  VIEWS_SLICE_CONSTRAINTS=$(W32_SLICE_CONSTRAINTS) VIEWS_TOP_CONSTRAINTS=$(W32_TOP_CONSTRAINTS) \
	  VIEWS_BUMP_MAP=$(W32_BUMP_MAP) VIEWS_DIR=$(W32_ROOT)/views VIEWS_TARGET="make w32-views (w32/checks.mk)"

.PHONY: w32-scan-flush w32-fourstate w32-flat-timing w32-ir w32-measure w32-check-floorplan w32-latency \
  w32-gds-names w32-own-checks w32-views
