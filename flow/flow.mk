OPENROAD ?= openroad
PYTHON_EXE ?= python3
PHYSICAL_THREADS ?= 6
PHYSICAL_LEVELS := lro_slice lro_top
CORNERS := slow fast
FLOW_LIBRARY := flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/run.tcl

# one OpenROAD session a stage: level, stage, then extra environment
define run_stage
	@mkdir -p build/$(1)/logs
	LEVEL=$(1) STAGE=$(2) THREADS=$(PHYSICAL_THREADS) NETLIST=$(abspath $($(1)_NETLIST)) SDC=$(abspath $($(1)_SDC)) $(3) \
	  $(OPENROAD) -no_splash -no_init -exit flow/lib/run.tcl \
	  > build/$(1)/logs/$(2)$(4).log 2>&1 \
	  || (tail -n 30 build/$(1)/logs/$(2)$(4).log; exit 1)
endef

# layout views for the GDS merge; the SRAMs have no layout
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
lro_slice_MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
lro_top_MACRO_LEFS := build/lro_slice/abstract/lro_slice.lef
lro_top_GDS_INPUTS := build/lro_slice/final.gds

# The top is built, from its floorplan on, on the views of the routed slice.
# R10 placed, clocked and repaired the top on views written after the slice's
# tree, whose insertion delay read 24.0 ps longer at SS and 10.3 ps at FF than
# the routed slice's; judged on the routed slice's views, the spine then
# captured late and hold from the slices' outputs missed by 5.8 ps at FF.
SLICE_LEF := build/lro_slice/abstract/lro_slice.lef
SLICE_VIEWS := $(foreach corner,$(CORNERS) typical,build/lro_slice/abstract/lro_slice_$(corner).lib)

# The top's detailed route held 80 markers after its round 4, 57 after rounds 5
# and 6 and 45 after rounds 7 and 8, all of them rect-only shapes on M4 to M6,
# at up to 36 minutes a round from round 5 on. It stops after round 6 with the
# markers in its report.
lro_top_ROUTE := ROUTE_END_ITER=6

# The top's routed database goes through an ECO on extracted parasitics
# before its fill and final views; the slice's needs none.
lro_top_FINAL_SOURCE := route_eco

# drivers of nets still over the slew bound after the routed ECO, for the final stage
build/lro_top/reports/swaps.txt: build/lro_top/route_eco.odb flow/lib/swap.tcl
	$(call run_stage,lro_top,swap,FINAL_SOURCE=route_eco)

build/lro_top/final.odb: build/lro_top/reports/swaps.txt
lro_top_FINAL_ENV := SWAP_LIST=$(abspath build/lro_top/reports/swaps.txt)

build/lro_top/route_eco.odb: build/lro_top/route.odb flow/lib/route_eco.tcl flow/lib/clock_split.tcl flow/lib/rename.tcl flow/lib/edits.tcl \
    flow/lib/legalize.tcl flow/lro_top/scan_inputs.tcl
	$(call run_stage,lro_top,route_eco,$(lro_top_ROUTE))

# stages of one level; a stage reruns when its script or its input changed
define physical_level
$(1)_NETLIST ?= build/$(1)/synth.v
$(1)_SDC ?= constraints/$(1)_func.sdc

build/$(1)/floorplan.odb: $$($(1)_NETLIST) $$($(1)_SDC) $(FLOW_LIBRARY) flow/lib/scan.tcl \
    flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(2)
	$$(call run_stage,$(1),floorplan)

build/$(1)/pdn.odb: build/$(1)/floorplan.odb flow/$(1)/pdn.tcl $(3)
	$$(call run_stage,$(1),pdn)

build/$(1)/place.odb: build/$(1)/pdn.odb flow/lib/place.tcl
	$$(call run_stage,$(1),place)

build/$(1)/cts.odb: build/$(1)/place.odb flow/$(1)/clock.tcl flow/lib/edits.tcl
	$$(call run_stage,$(1),clock)

# chains are stitched along the leaves of the built tree
build/$(1)/stitch.odb: build/$(1)/cts.odb flow/lib/stitch.tcl
	$$(call run_stage,$(1),stitch)

build/$(1)/eco.odb: build/$(1)/stitch.odb flow/$(1)/eco.tcl flow/lib/edits.tcl flow/$(1)/scan_inputs.tcl
	$$(call run_stage,$(1),eco)

build/$(1)/grt.odb: build/$(1)/eco.odb flow/lib/grt.tcl flow/$(1)/scan_inputs.tcl
	$$(call run_stage,$(1),grt)

build/$(1)/route.odb: build/$(1)/grt.odb flow/lib/route.tcl
	$$(call run_stage,$(1),route,$$($(1)_ROUTE))

build/$(1)/final.odb: build/$(1)/$$(or $$($(1)_FINAL_SOURCE),route).odb flow/lib/final.tcl flow/lib/rename.tcl \
    flow/$(1)/scan_inputs.tcl
	$$(call run_stage,$(1),final,FINAL_SOURCE=$$(or $$($(1)_FINAL_SOURCE),route) $$($(1)_FINAL_ENV))

build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef: build/$(1)/final.odb
	@test -f $$@

build/$(1)/final.gds: build/$(1)/final.def $($(1)_GDS_INPUTS)
	@mkdir -p build/$(1)/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output build/$(1)/gds/klayout.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $($(1)_MACRO_LEFS) --reference-dir build/$(1) \
	  > build/$(1)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(or $($(1)_DESIGN),$(1)) -rd in_def=build/$(1)/final.def \
	  -rd in_files="$(CELL_GDS) $($(1)_GDS_INPUTS)" -rd seal_file= -rd layer_map= \
	  -rd out_file=build/$(1)/gds/$(1).gds -rd tech_file=build/$(1)/gds/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py >> build/$(1)/logs/gds.log 2>&1 \
	  || (tail -n 30 build/$(1)/logs/gds.log; exit 1)
	mv build/$(1)/gds/$(1).gds $$@

build/$(1)/images/place.png: build/$(1)/place.odb flow/lib/images.tcl
	$$(call run_stage,$(1),images,QT_QPA_PLATFORM=offscreen)

build/$(1)/images/final.png: build/$(1)/final.odb flow/lib/route_images.tcl
	$$(call run_stage,$(1),route_images,QT_QPA_PLATFORM=offscreen)

floorplan-$(1): build/$(1)/floorplan.odb
pdn-$(1): build/$(1)/pdn.odb
place-$(1): build/$(1)/place.odb
clock-$(1): build/$(1)/cts.odb
stitch-$(1): build/$(1)/stitch.odb
eco-$(1): build/$(1)/eco.odb
grt-$(1): build/$(1)/grt.odb
route-$(1): build/$(1)/route.odb
final-$(1): build/$(1)/final.odb
gds-$(1): build/$(1)/final.gds
images-$(1): build/$(1)/images/place.png
route-images-$(1): build/$(1)/images/final.png

check-floorplan-$(1): build/$(1)/place.odb flow/check_floorplan.tcl
	$$(call run_stage,$(1),check_floorplan)
	@tail -n 3 build/$(1)/logs/check_floorplan.log

.PHONY: floorplan-$(1) pdn-$(1) place-$(1) stitch-$(1) clock-$(1) eco-$(1) grt-$(1) route-$(1) final-$(1) gds-$(1) images-$(1) route-images-$(1) check-floorplan-$(1)
endef

$(eval $(call physical_level,lro_slice,,))
$(eval $(call physical_level,lro_top,$(SLICE_LEF) $(SLICE_VIEWS),flow/lro_top/bump_map.csv))

# The top's tree is balanced against the insertion delay of the routed slice.
build/lro_top/cts.odb: build/lro_slice/final.odb

# slice views for the top, one corner a session
# Views are written from the routed slice with its extracted parasitics, so
# that the top's tree is balanced to the routed insertion delay.
build/lro_slice/abstract/lro_slice_%.lib: build/lro_slice/final.odb flow/lib/abstract.tcl flow/lib/view_limits.py
	$(call run_stage,lro_slice,abstract,CORNER=$* ABSTRACT_SOURCE=final,_$*)

$(SLICE_LEF): build/lro_slice/place.odb flow/lib/lef.tcl
	$(call run_stage,lro_slice,lef)

abstract-lro_slice: $(SLICE_LEF) $(SLICE_VIEWS)

# The bump map is committed; this rebuilds it from the top's floorplan once
# the outline changes.
bump-map: build/lro_top/floorplan.odb
	$(call run_stage,lro_top,bump_map)

place: place-lro_slice place-lro_top
check-floorplan: check-floorplan-lro_slice check-floorplan-lro_top
images: images-lro_slice images-lro_top

.PHONY: abstract-lro_slice bump-map place check-floorplan images

# The top's feed points for sign-off follow the bump map and the grid; this
# copies them from the grid stage into the committed configuration.
power-sources: build/lro_top/pdn.odb
	cp build/lro_top/power_sources.toml signoff/lro_top.power.toml

.PHONY: power-sources
