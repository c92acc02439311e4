STA ?= sta
PYTHON_EXE ?= python3

# flat timing of the top with every slice copy, or of the slice alone
FLAT_DESIGN ?= lro_top
FLAT_SLICE_MASTER ?= lro_slice
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_JOBS ?= 2
FLAT_ROOT ?= build/flat_timing/$(FLAT_DESIGN)
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# signoff's outputs by default; the flow's build/LEVEL/final.v and final.spef can stand in
SIGNOFF_OUT ?= build/signoff
SLICE_NETLIST ?= $(SIGNOFF_OUT)/lro_slice/layout/final.v
SLICE_SPEF ?= $(SIGNOFF_OUT)/lro_slice/parasitics/CORNER.spef
TOP_NETLIST ?= $(SIGNOFF_OUT)/lro_top/layout/final.v
TOP_SPEF ?= $(SIGNOFF_OUT)/lro_top/parasitics/CORNER.spef

# one sta session a mode and corner
flat-timing:
	@rm -rf $(FLAT_ROOT)
	@mkdir -p $(FLAT_ROOT)
	@printf '%s\n' $(FLAT_SESSIONS) | \
	  FLAT_DESIGN=$(FLAT_DESIGN) FLAT_SLICE_MASTER=$(FLAT_SLICE_MASTER) SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SPEF=$(SLICE_SPEF) \
	  TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) \
	  xargs -P $(FLAT_JOBS) -I @ sh -c 'mkdir -p $(FLAT_ROOT)/$$0 && \
	    MODE=$${0%_*} CORNER=$${0#*_} FLAT_DIR=$(FLAT_ROOT)/$$0 \
	    $(STA) -no_splash -exit flow/sta/flat.tcl > $(FLAT_ROOT)/$$0/sta.log 2>&1; \
	    tail -n 1 $(FLAT_ROOT)/$$0/sta.log' @ || true
	$(PYTHON_EXE) flow/sta/summary.py $(FLAT_ROOT) $(FLAT_SESSIONS)

.PHONY: flat-timing

# hold of every endpoint near it at FF, on the repair's global-route estimate
# and on the routed, extracted database, and what routing took from each
define hold_gap_level
hold-gap-$(1): build/$(1)/grt.odb build/$(1)/final.odb build/$(1)/final.spef
	@mkdir -p build/$(1)/logs build/$(1)/reports
	LEVEL=$(1) STAGE=../sta/hold_gap THREADS=$(THREADS) GAP_DB=$(abspath build/$(1)/grt.odb) \
	  GAP_PARASITICS=global_routing GAP_OUT=$(abspath build/$(1)/reports/hold_estimate.txt) \
	  $(OPENROAD) -no_splash -no_init -exit flow/lib/run.tcl > build/$(1)/logs/hold_gap_estimate.log 2>&1 \
	  || (tail -n 20 build/$(1)/logs/hold_gap_estimate.log; exit 1)
	LEVEL=$(1) STAGE=../sta/hold_gap THREADS=$(THREADS) GAP_DB=$(abspath build/$(1)/final.odb) \
	  GAP_PARASITICS=$(abspath build/$(1)/final.spef) GAP_OUT=$(abspath build/$(1)/reports/hold_routed.txt) \
	  $(OPENROAD) -no_splash -no_init -exit flow/lib/run.tcl > build/$(1)/logs/hold_gap_routed.log 2>&1 \
	  || (tail -n 20 build/$(1)/logs/hold_gap_routed.log; exit 1)
	$(PYTHON_EXE) flow/sta/hold_gap.py build/$(1)/reports/hold_estimate.txt build/$(1)/reports/hold_routed.txt \
	  | tee build/$(1)/reports/hold_gap.txt

.PHONY: hold-gap-$(1)
endef

$(eval $(call hold_gap_level,lro_slice))
$(eval $(call hold_gap_level,lro_top))
