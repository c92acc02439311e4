SCAN_SLICE_NETLIST ?= build/lro_slice/final.v
SCAN_TOP_NETLIST ?= build/lro_top/final.v
SCAN_SLICE_REPORT ?= build/lro_slice/reports/scan_chains.txt
SCAN_TOP_REPORT ?= build/lro_top/reports/scan_chains.txt
FOURSTATE_SLICE_NETLIST ?= build/lro_slice/final.v
FOURSTATE_TOP_NETLIST ?= build/lro_top/final.v
SCAN_WORK ?= build/scan

# SCAN_BREAK=CHAIN:INDEX breaks an own chain of a copy, to see the flush fail
SCAN_BREAK ?=
SCAN_FLAGS := $(if $(SCAN_BREAK),--break $(SCAN_BREAK))

# chain flush in shift mode
scan-flush-lro_slice:
	python3 flow/scan/flush.py --netlist $(SCAN_SLICE_NETLIST) --report $(SCAN_SLICE_REPORT) \
	  --work $(SCAN_WORK)/flush_lro_slice $(SCAN_FLAGS)

scan-flush-lro_top:
	python3 flow/scan/flush.py --netlist $(SCAN_TOP_NETLIST) --report $(SCAN_TOP_REPORT) \
	  --slice-netlist $(SCAN_SLICE_NETLIST) --slice-report $(SCAN_SLICE_REPORT) \
	  --work $(SCAN_WORK)/flush_lro_top $(SCAN_FLAGS)

# four-state reset
fourstate-lro_slice:
	python3 flow/scan/fourstate.py --netlist $(FOURSTATE_SLICE_NETLIST) --work $(SCAN_WORK)/fourstate_lro_slice

fourstate-lro_top:
	python3 flow/scan/fourstate.py --netlist $(FOURSTATE_TOP_NETLIST) \
	  --slice-netlist $(FOURSTATE_SLICE_NETLIST) --work $(SCAN_WORK)/fourstate_lro_top

.PHONY: scan-flush-lro_slice scan-flush-lro_top fourstate-lro_slice fourstate-lro_top

# hold slack of the scan hops at FF in shift mode, on a database with the tree
# and the chains before hold repair
# An unset HOPS_MARGIN_PS takes the level's own hold margin.
define scan_hops_level
scan-hops-$(1): $(or $(HOPS_DB),build/$(1)/stitch.odb)
	@mkdir -p build/$(1)/logs build/$(1)/reports
	LEVEL=$(1) STAGE=../scan/hops THREADS=$(THREADS) HOPS_DB=$(abspath $(or $(HOPS_DB),build/$(1)/stitch.odb)) \
	  HOPS_OUT=$(abspath build/$(1)/reports/scan_hops.txt) HOPS_MARGIN_PS=$(HOPS_MARGIN_PS) \
	  $(OPENROAD) -no_splash -no_init -exit flow/lib/run.tcl > build/$(1)/logs/scan_hops.log 2>&1 \
	  || (tail -n 20 build/$(1)/logs/scan_hops.log; exit 1)
	@sed -n '1,/^worst 20/p' build/$(1)/reports/scan_hops.txt

.PHONY: scan-hops-$(1)
endef

$(eval $(call scan_hops_level,lro_slice))
$(eval $(call scan_hops_level,lro_top))
